release_1_3_rc1: first build of the release 1.3 changes from an empty build folder
===================================================================================

A fresh clone of commit ``34ca339`` ran ``make -k signoff
SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` with an empty build folder. It
carried every change made for the review of release 1.2: whole-word counter
writes (review row V1), the frozen partition core and balanced scan chains,
the scan enable's budget against ``pclk`` in the top's flow SDC (V4), the
generated hand-off SDCs (V2), the views written through both netlists (V3)
and the partition's layout picture (V7). The build stopped at two faults,
each fixed or tried since, so release 1.3 was not declared on it.

Partition
---------

The partition took 41 min to its views. Sign-off failed on one item:

    FAIL  electrical   12 of 13 items passed
    SIGNOFF FAIL scx_part (not signed off): 27 passed; failed: electrical

The failing item was ``port_buffers``: ``scan_in[2]`` met its first flop
with no buffer between. The partition's ``buffer_ports`` runs while the
scan inputs have no load, so they never had a port buffer, and earlier
builds passed only because hold repair had put a buffer on each of them.
Commit ``31b8ccb`` gives each scan input its buffer after the chains are
stitched. The partition built again with it in a scratch build folder
passed every check but ``record``, whose figures were release_1_2's:

============================ ================= ==================== ==================
figure                       release_1_2       this build           with ``31b8ccb``
============================ ================= ==================== ==================
synthesized cells            11,964            12,597               12,597
placed cells                 14,717            15,340               15,347
core utilization             58.2%             59.2%                59.2%
setup, SS                    +26.8 ps          +25.7 ps             +27.4 ps
hold, FF                     +13.1 ps          +13.1 ps             +13.0 ps
sign-off                     PASS              FAIL (electrical)    PASS but ``record``
============================ ================= ==================== ==================

The 633 more synthesized cells are the counters' whole-word bypass. The
core kept its frozen size (102.816 x 88.560 um).

Top
---

The top's placement and tree stage ran (4 min 38 s and 5 min 11 s; the tree
stage left +20.8 ps of setup and +12.5 ps of hold). Global route then
failed:

    [ERROR GRT-0116] Global routing finished with congestion.
    Total          4018360        575094           14.31%            15 /  0 / 40

The 40 overflowed edges lie at the east end of ``u_part1``, x from 222.9 to
225.7 um, in the 4 um south margin (27 or 28 tracks used of 27) and just
above the partition's edge, where no horizontal layer is left to the top.
Every net named there is one of channel 2's outputs (``m2_axi_wdata``,
``m2_axi_wstrb``) or one of its port buffers' nets. The nets whose ports lie
at x 169 to 172 um, and whose buffers stand in the row channel at x 186 to
188 um, were routed east to the channel between ``u_part1`` and ``u_part3``
and back west along the margin instead of down over ``u_part1`` on M7. M7
carried 5.3% of its capacity against 6.8% in release_1_2. The same kind of
detour sets channel 2's stage margins. Three trials from this build's
databases did not give a route that keeps timing (top_correlate_02).

Not run
-------

Nothing after the top's global route ran: the top's detailed route, ECO,
sign-off, views, flat timing, layout, scan, reset, correlation and hand-off
checks, and the release runs.
