Kerrville-SCX integration notes
===============================

Kerrville-SCX is delivered as one hard block, ``scx_top``, with four copies of
the hardened partition ``scx_part`` and four beat-buffer macros inside it. The
chip sees the ports of ``scx_top`` only, and what happens at them is given in
the interface specification. These notes cover what the buffer chip around
the block must provide and what the block hands over.

Each figure names the run that made it. Unless another run is named, they
come from release_1_3, which built both levels from an empty build folder.
Its top's detailed route was finished by two resumed sessions of that
stage, and one more ECO round, a flat-margin round, followed the top's ECO.
Both levels passed sign-off. The release build, release_1_4, has the same
inputs and partition, with the top routed again from release_1_3's global
route by make alone. Its sign-off, timing, power and drop figures are in
the README and its run record. Figures that rest on the SRAM macros'
typical-only views are estimates.

Ports and budgets
-----------------

A budget is the time left to the chip outside the block, given as an input
or output delay on the port's clock. It is counted from the clock at the
block's own registers, because sign-off's constraints take the register
nearest the mean arrival of each domain as the reference. Every minimum delay
is 0, so an input must not change before the clock edge at those registers.

=================== ================================= ======= ============ ============
interface           ports                             clock   func         shift
=================== ================================= ======= ============ ============
stream              ``s_axis_*``                      clk     0.5 ns       2.5 ns
write ports         ``mk_axi_*`` (k = 0 to 3)         clk     0.625 ns     2.5 ns
APB and interrupt   ``p*``, ``irq``                   pclk    4 ns         2.5 ns
scan, core chains   ``scan_in``, ``scan_out`` [0:2],  clk     0.625 ns     2.5 ns
                    [4:19]
scan, APB chain     ``scan_in[3]``, ``scan_out[3]``   pclk    5 ns         2.5 ns
scan enable         ``scan_en``                       clk     held at 0    2.5 ns
=================== ================================= ======= ============ ============

Each budget applies in and out. The write-port budget includes the B
responses. In shift, ``scan_en`` is held at 1 at every scan flop and timed
as data into the clock gates of both domains. Shift runs every clock at 10 ns. The scan ports are not shifted in
functional mode, but they stay wired, so they keep half their domain's
period there.

The budgets assume that every input is driven by ``BUFx2_ASAP7_75t_R``, each
clock by ``BUFx4_ASAP7_75t_R``, and that every output drives 4 fF. A weaker
driver or a larger load must be checked against the block's Liberty views.

The reset inputs are asynchronous and have no budget at the boundary. Inside
the block each reaches only its own synchronizer, within one core period
(1.25 ns) and with no hold check.

Fixed AXI attributes
--------------------

The four write ports carry only the signals that change. The chip ties the
rest at the channel controller:

============== ==========================
signal         value
============== ==========================
AWLEN          0 (single beat)
AWSIZE         3'b110 (64 bytes)
AWBURST        INCR
AWID, BID      0
WLAST          1
AWPROT, AWQOS  chip default
============== ==========================

Every write carries the same ID, so the channel controller must apply writes
in the order of their AW handshakes. Two writes to one line in one batch rely
on that order for the later element to win in memory.

Clocks
------

``clk`` is 800 MHz and ``pclk`` 100 MHz. They are asynchronous, and both must
run during either reset. In shift both run at 10 ns.

The port budgets hold only if the chip's tree drives ``clk`` and ``pclk``
early by the block's insertion delay, so that the block's registers clock
together with the chip's own. The mean register arrival is the figure to
meet. Sign-off reads it from the clock pin to the block's registers
(release_1_3):

===================================== ================= ========= =================
figure                                SS                TT        FF
===================================== ================= ========= =================
``clk``, mean register arrival        562.0 ps          423.3 ps  346.2 ps
``clk``, registers                    530.8 to 672.7 ps           324.2 to 437.8 ps
``clk``, skew                         142.0 ps                    113.6 ps
``pclk``, mean register arrival       126.6 ps          92.7 ps   74.3 ps
``pclk``, registers                   122.9 to 131.5 ps           71.1 to 79.4 ps
===================================== ================= ========= =================

The means are sign-off's clock arrival figures. The register ranges and skew
come from the finish stage's clock report of the same layout, which has no
typical corner. The top's Liberty views give the clock pins' tree paths for
a tree builder that reads them (rising edge, release_1_3): for ``clk``
429.4 to 660.1 ps at the slow corner and 275.4 to 435.9 ps at the fast, for
``pclk`` 101.1 to 115.5 ps and 60.9 to 72.2 ps. Each runs from the earliest
to the latest register, the partitions' own included. Release_1_1's fast
view gave a ``clk`` maximum under its own minimum, for the reason given
under Hand-off views, and this build's views do not show it.

The ``clk`` delay is long because each partition brings its own tree of
about 250 ps. The top's tree buffers its long clock wires, places a clock
buffer at the clock pin of ``u_part1``, and reaches the partitions' pins at
286.1 to 350.0 ps at SS in the finish stage's clock report. Their registers
are then clocked at 534.2 to 598.1 ps, from 28 ps before to 36 ps after the
top's mean of 562.0 ps. The finished top holds 2,288 hold buffers among
its 23,700 placed cells (release_1_3). In release_1_2, 705 of its 1,836
were on the stream's data path into the beat buffer.

Macro clocks
~~~~~~~~~~~~

No macro view has an arc between a read and a write of one word on one
edge, so the design never uses the word that such a read returns. The
macros' clock pins are clocked as follows (release_1_3, the finish stage's
clock report of each level at each pin):

============================= =========================== ================= ================
macro                         clock pins                  SS                FF
============================= =========================== ================= ================
beat buffer, 4 x 128x64 1R1W  ``rclk``                    505.3 to 515.0 ps 301.6 to 310.5 ps
                              ``wclk``                    458.3 to 469.2 ps 273.6 to 283.6 ps
counters, 2 x 64x64 1R1W      ``rclk``, ``wclk`` on one   270.2 to 270.8 ps 161.4 to 164.3 ps
in each partition             net
staging, 3 x 256x64           ``clk``                     260.3 to 263.2 ps 155.9 to 158.9 ps
in each partition
============================= =========================== ================= ================

The top's register mean is 562.0 ps at SS and 346.2 ps at FF, and the
partition's own is 245.4 ps and 146.2 ps, at the partition's clock pin. A
beat buffer macro's write clock therefore leads its read clock by about
46 ps at SS and 27 ps at FF. The design assumes:

* The beat buffer never reads and writes one row on one edge. Its slot
  credits (``slot_free``) keep the write side off the rows still to be
  read. The bench's row check at each macro did not fire in any of the 12
  bench runs, and fires when the slot limit is one too high.
* The counters never use the word that a read returns when a write to the
  same word comes on the same edge. Every update writes its whole word, and
  the update in flight replaces that read. The macro collision bench runs
  the whole bench with unknown data on such a read.
* The staging SRAMs have one port, so the question does not arise there.

Resets
------

============ ================================ =====================================
reset        minimum length                   resets
============ ================================ =====================================
``rst_n``    4 ``pclk`` periods (32 ``clk``)  the core, and the AXI side of the
                                              stream and the four write ports
``presetn``  4 ``pclk`` periods               the APB side only
============ ================================ =====================================

* ``rst_n`` is also the AXI reset of the stream source and of the four
  channel controllers. They must reset with it, because the block drops any
  half-done transfer.
* After ``rst_n`` rises, the block clears its counter memories for 64 cycles
  behind the synchronizer, about 70 ``clk`` cycles in all. Beats are accepted
  from the 5th ``clk`` edge and wait in the beat buffer.
* ``irq`` is a level in the ``pclk`` domain.

The interface specification, section Resets, gives what each reset does at
the ports.

Outline and pins
----------------

The block is an L in a box of 366.768 x 203.760 um, with a die area of
62,958 um2. The notch runs from (238.356, 112.068) um to the north-east
corner at (366.768, 203.760) um. It belongs to the CXL transaction layer and
is kept free of rows, cells, routing on every layer, pins and the power grid
of this block (derived in top_floorplan_01). The top's LEF abstract obstructs
each layer over the L alone, as two rectangles, so a placer or router that
reads it can use the notch (release_1_3).

Pin positions, from the top's LEF abstract (release_1_3):

============================== ====== ===== ============================
pins                           edge   layer position (um)
============================== ====== ===== ============================
``scan_en``, ``scan_in``,      west   M4    y 86.928 to 90.792
``scan_out``
``clk``, ``rst_n``             west   M4    y 101.808 to 101.928
``pclk``, ``presetn``, APB,    west   M4    y 111.216 to 119.208
``irq``
stream lane 1                  west   M4    y 128.544 to 135.384
stream lane 0, TVALID,         west   M4    y 145.200 to 152.328
TREADY, TLAST
stream lane 3                  west   M4    y 174.144 to 180.984
stream lane 2                  west   M4    y 190.944 to 197.784
write port 0                   south  M3    x 57.636 to 101.646
write port 1                   south  M3    x 130.644 to 174.654
write port 2                   south  M7    x 175.680 to 252.256
write port 3                   south  M3    x 291.888 to 335.898
``VDD``, ``VSS``               top    M9    51 straps each
============================== ====== ===== ============================

* A west pin is 48 x 24 nm, two M4 tracks apart, and reaches 48 nm into the
  die, because the rule deck wants M4 at least 44 nm wide along the track.
* Write ports 0, 1 and 3 stand under their partition's own pins. Channel 1
  comes out in mirrored order, because ``u_part1`` is mirrored.
* Channel 2 runs over ``u_part1`` on M7, the only layer that the partition
  leaves free, and its pins are spread over 76.6 um. They start 1 um east of
  channel 1's last pin and run on past ``u_part1`` toward channel 3, so every
  pin of a channel lies east of every pin of the channel before it.
* The stream lanes sit level with their beat-buffer macros, and the clock
  and reset pins at the channel between the two partition rows.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 2.0 um wide and
running north-south, one pair every 7.143 um. The grid is fed from VDD and VSS
bumps on a 50 um lattice for each rail, VDD from (15, 17) um and VSS from
(40, 42) um, so each rail is offset from the other by 25 um in both
directions. Bumps are 16 um pads, 1 um clear of the outline and the notch,
which leaves 24 VDD and 22 VSS bumps (top_pdn_01). The chip's bump map must
place a bump of each rail at those points. Sign-off's drop analysis holds the
supply ideal at nine points under each bump.

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add: 1.5% at the top and 1.0% inside each partition. The
figures are estimates, because the macros' power comes from their
typical-only views:

============ ====== ================================ ================================ ===============
level        share  VDD                              VSS                              run
============ ====== ================================ ================================ ===============
``scx_top``  1.5%   1.02% (7.16 mV)                  1.03% (7.21 mV)                  release_1_3
``scx_part`` 1.0%   0.41%                            0.48%                            release_1_3
sum          2.5%   1.43%                            1.51%
============ ====== ================================ ================================ ===============

The drop is counted from the bumps, so the drop in the package and the bumps
comes on top of it and belongs to the chip.

Power estimate
--------------

Sign-off's power check takes its activity from the bench's workload test
(``test=workload``, seed 1), 16,041 ns of functional traffic with ``clk`` at
1.25 ns and ``pclk`` at 10 ns, and reports at the typical corner. That
simulation has no cell delays, so glitch power is left out. Each partition
counts with the power of its own sign-off run. The beat-buffer macros take
what their typical-only Liberty gives (4.4 mW each on this workload) plus the
1.0 mW a macro that sign-off's limits add. The whole figure is an estimate.

================================== ========== ===============
item                               power      run
================================== ========== ===============
``scx_top``, total                 133.5 mW   release_1_3
four partitions, 26.5 mW each      106.1 mW   release_1_3
four beat-buffer macros            21.8 mW    release_1_3
top's own cells                    5.6 mW     release_1_3
of which the clock network         2.7 mW     release_1_3
================================== ========== ===============

Inside a partition, 22.2 mW of the 26.5 mW is in its five macros
(release_1_3). The workload takes 2,141 nJ in all (release_1_3).

Test
----

``scan_en`` is 0 in functional use. Shift runs every clock at 10 ns with
``scan_en`` at 1. Chains never mix clock domains. The kit's scan flop has
only an inverted output, so data inverts along a chain, and the shift
simulation gives the inversion of each chain.

================== ============ ======= ============================ ===============
chains             owner        clock   flops a chain                run
================== ============ ======= ============================ ===============
0 to 2             ``scx_top``  clk     1,694, 1,695, 1,695          release_1_3
3                  ``scx_top``  pclk    66                           release_1_3
4k+4 to 4k+7       ``u_partk``  clk     1,109, 1,109, 1,110, 1,109   release_1_3
================== ============ ======= ============================ ===============

That is 22,898 scan flops, 5,150 of the top's own and 4,437 in each
partition, as the chain trace of ``make handoff`` reads them. The shift test
on the final top passed every chain with 3,454 shifts and no mismatch or
unknown (release_1_3). The tree stage stitches every chain again in the
order of the clock tree, so a chain's flops are not in placement order.

The longest chain sets the number of shift cycles per pattern. That is the
top's 1,695, or 16.95 us a pattern at the 10 ns shift clock, against 1,110
cycles (11.1 us) for the partitions' chains. The top's 5,084 flops on
``clk`` could be split over five chains of about 1,017 to match the
partitions', which would cut the shift time per pattern by 35%. That takes one
more scan input and output, because the ``pclk`` chain cannot take ``clk``
flops. The split has not been made.

Hand-off views
--------------

``make handoff`` packages both levels into ``build/handoff`` and is the last
step of ``make signoff``. It copies or derives every file from the finish
stage's results and the views, and runs no flow stage.

=============== ================================== ==================================
view            ``scx_part``                       ``scx_top``
=============== ================================== ==================================
GDS             its own layout                     with the partitions' layouts merged
netlist         final                              final
LEF             abstract                           abstract
Liberty         slow, typical, fast                slow, fast
SPEF            under slow, typical and fast       under slow and fast
SDC             func and shift for each corner     func and shift for each corner,
                                                   and the crossings file that
                                                   both source
scan chains     4 chains, traced                   20 chains, traced
=============== ================================== ==================================

``MANIFEST.json`` gives for every file its level, kind, corner or mode,
source, run, stamp hash, size and SHA-256, with the commit that packaged it.
``make handoff`` checks the package against the expected list, and the check
must fail on a copy with a SPEF missing, an SDC emptied, an entry dropped, an
SDC that sources a missing file and one that sources the sign-off
installation, and the chain trace on a partition with a lost scan input.

* The SPEF is one OpenRCX extraction with the kit's only rule set, at one
  process corner. It is delivered under every corner's name, so the wire RC
  does not change between corners.
* Each Liberty view is written in a session of its own corner, since a
  session with several corners gives the fast view the slow clock-to-output,
  and with the SDC's driving cells and output loads taken out, since the
  model would count them into every arc. The top's models are timed through
  both netlists with each partition copy's extraction, as flat timing is.
  Timed through the partition's views, ``write_timing_model`` took a
  partition's own tree into its choice of the latest sink but wrote only the
  path to the partition's pin, which put release_1_1's fast ``clk`` maximum
  under its minimum. ``make check-views`` compares every port arc and tree
  path of each view with flat timing of the routed top.
* The views hold one clock-to-output per output, the latest. At FF the
  earliest outputs come up to 22 ps sooner at the write ports and
  ``s_axis_tready`` and 110 ps sooner at ``prdata``, so hold at the chip's
  capturing registers must be checked with flat timing or a margin. The
  views carry no derate.
* The SDC files are generated for each mode and corner from the ones
  sign-off reads. Sign-off's files take their reference registers from the
  sign-off installation's procedures, which are not in the package. The
  generated files name the register that those procedures chose in plain
  sta on the hand-off netlist and extraction, and the register moves with
  the corner, so each corner has its own file. ``make handoff`` requires
  each to give the sign-off file's worst setup and hold slack within 0.05 ps.
  Sign-off itself times in OpenROAD on the layout database and, with its own
  copy of the kit's clock gate view, can choose another register of nearly
  the same arrival. Plain sta passes no rising edge through a kit clock
  gate whose test enable is held at 1, so the shift SDCs hold the scan
  enable at the scan flops' SE pins and time it from the port into the
  clock gates. Plain sta then times every register in shift, and
  ``make handoff`` requires each generated SDC to leave no register without
  a clock and no endpoint unconstrained.
* The SRAM macros' cells in both GDS files are empty, because the kit has no
  layout for them.
* The release package was made by ``make signoff`` in release_1_3, at
  commit ``77451ea``. Its manifest marks the checkout as modified, because
  sign-off's ``--record`` had written ``runs/signoff.csv`` earlier in the
  same run.

What rests on estimates
-----------------------

The kit gives the 24 SRAM macros typical-corner Liberty only. These figures
rest on it and are estimates:

* Timing through the macros, at every corner, under a 10% derate instead of
  5%.
* The power of the macros and of the block, and with it the drop at both
  levels.
* The beat buffer relies on the macro holding its read data while its read
  enable is low. Our macro model does this, and the kit gives no model of its
  own to confirm it.

LVS traces the metal to the pins, because the kit has no device deck.

Open items
----------

* The top has no typical Liberty view, because its flow reads the slow and
  fast corners only.
* The top's shift time could be cut by splitting its ``clk`` chains, as
  above.
* Flat timing of the release build meets setup and hold in both modes,
  with the port budgets counted from the mean of every register, the
  partitions' too. In func its smallest margins are +12.3 ps of setup at SS
  from ``m2_axi_awready`` into ``u_part2`` (the clock gate enable
  ``u_axi_write.u_next_gate.u_icg/ENA``) and +10.6 ps of hold at FF at
  ``part_data[78]_reg/D``. In shift they are +1,084.3 ps of setup at SS at
  ``u_bridge.u_running_sync.stage[0]_reg/D`` and the same +10.6 ps of hold.
  Neither mode leaves a register without its clock edge or an endpoint
  unconstrained (release_1_3). Release_1_1 missed flat setup by 13.9 ps at
  a scan input into ``u_part2``.
