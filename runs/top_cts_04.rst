top_cts_04: long clock wires before the partition balancing, and the top's hold buffers by cause
=================================================================================================

Three findings on the release_1_1 build led here (part_correlate_06,
release_1_1):

* The tree left the branch of ``u_part2`` and ``u_part3`` on two unbuffered
  clock wires of about 130 and 140 um. The tree stage estimated them 43 to
  49 ps short of the routed top, and global route read those partitions'
  clock pins up to 143 ps late, so the partition clock balancing worked on
  pins that routing moved, and global route repaired hold at their inputs
  against the late reading.
* Trial T7 (part_correlate_06) buffered clock wires over 60 um after the
  balancing, which left ``u_part2`` and ``u_part3`` 31 to 48 ps after the
  top's register mean at the tree stage.
* The top's 2,492 hold buffers were over a tenth of its cells.

Change 1: long clock wires before the balancing
-----------------------------------------------

LONG CLOCK WIRES in ``flow/top_cts.tcl`` runs
``repair_clock_nets -max_wire_length 60`` with every buffer but the clock
buffers barred, after the gated-branch balancing and before the partition
clock balancing (commit ``a916864``). On the placement of release_1_1 it
buffered 6 nets with 10 buffers. The partition balancing then gave
``u_part0`` and ``u_part1`` a buffer each and left ``u_part2`` and
``u_part3`` alone. Figures from a build of that commit, resumed from the
top's tree stage on a copy of the release_1_1 build folder (its stages' log
lines). That build's detailed route was stopped in its fourth optimization
iteration, when the machine ran out of memory with a second top's placement
running beside it: the router held 48 GB when the kernel stopped it, where
release_1_1's peaked at 23.7 GB. It was not run again: the build of change 2 below
took its place.

========================= ============================ ============================
partition clock pin at SS release_1_1                  ``a916864``
                          tree stage / global route    tree stage / global route
========================= ============================ ============================
``u_part0``               349.2 / 374.4 ps             347.8 / 368.8 ps
``u_part1``               333.6 / 370.2 ps             327.2 / 351.9 ps
``u_part2``               331.6 / 471.2 ps             350.1 / 383.7 ps
``u_part3``               329.3 / 466.0 ps             333.0 / 368.6 ps
========================= ============================ ============================

Global route now reads the pins 21 to 36 ps over the tree stage, where it
read them up to 140 ps over in release_1_1. At global route the partitions'
registers sit at FF between 3 ps before and 31 ps after the top's register
mean (387.4 ps), and at SS between 25 ps before and 7 ps after it
(625.3 ps). Global route's own figures under the flow's SDC: setup +25.6 ps,
hold +10.3 ps (release_1_1: hold -30.4 ps before its repair), 108 hold
buffers added (15 at partition inputs, against 140 in release_1_1).

The top's hold buffers by cause
-------------------------------

Each hold buffer of the tree stage's database was traced forward to the
pins it reaches (the classification of release_1_1). Of 2,133 on the tree
stage of ``a916864``:

====================================================== ======= ===============
class                                                  buffers cause
====================================================== ======= ===============
stream data into the beat buffer's write registers     803     port reference
(``u_buffer.g_lane[*].u_regfile.write_data``)                  and derates
scan inputs (SI pins)                                  371     shift links
beat buffer read data (``beat_data``)                  256     macro read lead
crossbar decode (``u_xbar.decode_data``)               93+18
logic and other register inputs                        592
====================================================== ======= ===============

* Stream data: the SDC counts the stream's budgets from the register that
  sign-off's ``at_mean_arrival`` picks, and at FF the hold check takes that
  reference pin's early arrival against the write register's late arrival,
  with no reconvergence credit for their common clock path: with the 5%
  derates on about 350 ps of latency at FF, and the write registers in the
  late half of the port-register window, ``s_axis_tdata[17]`` missed hold by
  84 ps at FF and 112 ps at SS before repair, and took three hold buffers
  (tree stage, the flow's SDC with its 20 ps budget).
* Read data: the beat buffer macros' typical-only view gives a
  clock-to-output of 196 ps at every corner, while the tree's delay grows at
  SS. With the read clock 120 ps ahead of the register mean at SS, the read
  data missed hold at SS by 5.0 ps before repair (``beat_data[17]``), and
  every one of the 256 read data registers took a buffer.

Trials
------

Each trial ran the tree stage, and T8 and T9 also global route, at three
threads on the placement and partition views of release_1_1, with the flow
of ``a916864`` and one change. Slack is the stage's own figure under the
flow's SDC, setup at SS and hold at FF.

======= ============================================ ================ ======= ======= =================
trial   change                                       tree stage       cells   hold    global route
                                                     setup / hold             buffers setup / hold, cells
======= ============================================ ================ ======= ======= =================
base    ``a916864``                                  +36.1 / +14.9    23,605  2,133   +25.6 / +10.3, 23,743
T8      no input hold budget                         +36.1 / +14.9    23,473  2,001   -13.1 / +10.3, 23,584
T9      20 ps, not 40 ps, more hold at partition     +38.2 / +14.9    23,594  2,122   +14.3 / +10.1, 23,711
        clock pins
T10     macro lead 90 ps at both clocks              +36.1 / +13.5    23,666  2,194   not run
T11     read gates one clock buffer later            +36.4 / +13.5    23,672  2,196   not run
T12     read clock lead 95 ps, write clock 120 ps    +36.1 / +14.9    23,338  1,866   not run
T13     T12, the stream's gate left early, write     +37.1 / +14.6    23,279  1,808   not run
        clock lead 150 ps
======= ============================================ ================ ======= ======= =================

* T8: 130 fewer hold buffers at register data inputs at global route
  (1,351 against 1,481). Without the scan inputs' hold buffers,
  ``scan_in[19]`` drove an unbuffered wire into ``u_part3/scan_in[3]``
  (169 ps of wire, 510 ps of slew) and missed setup by 13.1 ps at global
  route, in a path that carries no data in the functional mode.
* T9: 11 fewer cells at the tree stage and 32 at global route, and 11.3 ps
  less setup at global route: the partition inputs are no longer where the
  buffers go (15 at global route), so this uncertainty stays.
* T10: the read data registers took no buffer, and the macros' inputs took
  325 (7 in the base).
* T11: the read data registers still took 256 and the macros' inputs 108,
  since the macro clocks are hung relative to the tree that the read gates
  are part of.
* T12: neither the read data registers nor the macros' inputs took a
  buffer (7 at the macros' inputs in the base); the other classes kept
  their figures within 4 buffers.
* T13: the stream's write registers moved to the early edge of the
  port-register window (-19.4 ps), which saved 54 buffers there. It puts
  the port registers 0.6 ps inside the flow's 20 ps window, where routing
  moved offsets by up to 12 ps, against the 30 ps limit; not taken.

Change 2
--------

Commit ``1aac04c`` takes T12 (``write_lead`` 120 ps and ``read_lead``
95 ps in ``flow/top_cts.tcl``) and drops the 20 ps input hold budget from
the stream's inputs, keeping it on the scan inputs (INPUT HOLD BUDGETS in
``constraints/scx_top_flow.sdc``). The reason for the budget was flat
timing's port reference, the register nearest the mean of all registers,
coming before the top's at FF; at global route of ``a916864`` the
partitions' registers come 3 ps before to 31 ps after the top's mean at FF,
and flat timing of the built top measures it (release_1_2).

The macros' two clocks have no timing arc between them in the kit's view of
``fakeregfile_128x64``; they now differ by 25 ps at SS.

Not run
-------

* T10 to T13 did not run global route.
* No trial ran flat timing; the stream's flat hold is measured on the built
  tops (release_1_2).
