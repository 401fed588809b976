top_groute_01: channel 2 over u_part1
=====================================

The trial global routes of top_place_01 overflowed about 20,000 times, all
inside ``u_part1`` on M2 to M5, and every net named there was one of channel
2's. We cut the case down to those nets alone: the placed top with every
other net made special, routed on M2 to M7. It took 14 s and reproduced the
fault::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M3        703843    72222     10.26%      0 /  5 / 31936
    M5        526024    36890      7.01%      0 /  3 / 19664
    M7        387227     5918      1.53%      0 /  2 / 4212

The router's own grid, read back from the database after the route, showed
the cause. Over every partition M7 had a capacity of 9 tracks a gcell and a
usage of 9 with no net there, the same as in the notch, which carries an
obstruction on every layer. M7 over the partitions was blocked before any
net was routed, although the partition's abstract obstructs M1 to M6 only.
With nothing left on M7, the router put channel 2's runs on whichever layer
cost the fewest vias, all of them equally full.

====================================================== ==========================
trial (one channel 2 net, M7 over u_part1)             capacity / usage
====================================================== ==========================
as placed                                              9 / 9
partition obstructions removed from the master         9 / 9
top power grid removed as well                         9 / 9
partition master taken as a plain cell (CORE)          9 / 0
====================================================== ==========================

So the router blocks every layer over an instance of class BLOCK, whatever
the block's obstructions say. The global-route stage now gives the partition
master the class CORE while the router builds its grid, and BLOCK again
before anything else reads it (``with_blocks_as_cells``). The partition then
blocks M1 to M6, as its abstract states, and leaves M7 to the top. Channel 2's
nets alone routed with no overflow in 2 s, with 8.9% of M7 in use. The
detailed router reads the abstract's obstructions and needs no such step.

Turned beat buffer macros
-------------------------

The first global-route stage stopped in pin access::

    [ERROR DRT-0073] No access point for u_buffer.g_lane\[0\].u_regfile.u_macro/rdata_out[0] (fakeregfile_128x64).

The macros stood turned (R90), so that their pins faced south. The pins are
24 nm squares on M4, 48 nm apart, and turned they lie side by side along a
horizontal layer with no room for a via's enclosure between them. The
floorplan now stands the macros upright and mirrored (MY) in two columns of
two at the NW slot's west edge, with a 6 um channel to the edge and 16 um
between the columns. Their pins face east on M4 tracks, and pin access passes.
Their grid gained M5 straps to cross the macros' M4 bars, which now run east
to west. The flow's drop estimate at placement fell from 1.63% to 1.11% on
VSS.
