top_correlate_02: requirement 8 at the top, at its diagnosed causes
===================================================================

Release_1_2 left the top's stage margins at 98.8 ps after the tree and
81.7 ps after global route at the 95th percentile, against 40 ps and 25 ps.
Two groups of endpoints set those figures: channel 2's write-port outputs
after the tree, and the scan enable pins of the ``pclk`` registers after
global route. This record traces both from the routed nets of release_1_2,
tries a fix for each, and lists the 20 endpoints farthest from the routed
top at each stage in release_1_2.

Channel 2's outputs
-------------------

Each channel 2 output leaves ``u_part2``'s south edge, passes a port buffer
that the placement stage puts in the row channel at the x of the partition's
pin, and crosses ``u_part1`` to its port on the die's south edge. The plan
has the wire run straight down on M7 over ``u_part1``. The routed nets do
not, and the tree stage's estimate assumes they do. For the worst endpoint
(release_1_2, SS, slack to the port):

================================ ========== ========== ============
``m2_axi_wdata[252]``            tree stage global     routed
                                            route
================================ ========== ========== ============
buffer output to port, load      24.9 fF    75.6 fF    55.1 fF
wire delay                       42.0 ps    404.9 ps   258.5 ps
slack                            395.0 ps   39.6 ps    203.0 ps
================================ ========== ========== ============

The buffer stands at (189.9, 104.2) um and the port at (175.8, 0) um, 118 um
apart. The routed net is 429.3 um long (M2 66.3, M3 200.5, M6 53.6, M7
97.3 um) with 11.3 kOhm of wire. It climbs over ``u_part2`` on M7 to the
die's north edge, runs west, comes down the channel between ``u_part0`` and
``u_part1`` on M3 and runs east along the south margin to the port. Its
driver was upsized in the ECO, which routes a changed net among the wires
already laid. A fresh global route of the tree-stage database gives it
161.9 um (M7 98.0, M6 56.4 um), and ``m2_axi_wdata[12]`` 191.0 um, which
the detailed route kept (198.1 um on M2 to M4, no M7).

The cause is the jog. The buffer sits 14 to 22 um east of its port, so every
net needs a horizontal run besides the M7 drop. Over ``u_part1`` there is no
horizontal layer for the top, and in the 4 um south margin and the row
channel the horizontal layers are broken by the grid's via stacks at every
M7 column (5.376 um), so the router goes round. The estimate counts the
Steiner length of 118 um.

Trial T14 put each channel 2 output buffer at its port's x in the row
channel, so that the net from the buffer is a straight M7 drop. The top was
built again from its placement to global route on release_1_2's partition,
with the flow SDC of V4 (below). The outputs then agreed between the stages:

======================= ================= =================
endpoint                tree stage        global route
======================= ================= =================
``m2_axi_wdata[252]``   385.9 ps          393.8 ps
``m2_axi_wdata[12]``    347.1 ps          332.8 ps
======================= ================= =================

The horizontal runs moved into the row channel, from the partition's pins to
the buffers, and took the tracks that the links to ``u_part1`` and
``u_part3`` and the scan inputs use there. ``scan_in[9]``'s wire to
``u_part1``'s scan input grew from 35.5 fF at the tree stage to 72.9 fF
with 531 ps of wire delay at global route, and global route ended 255.3 ps
short of setup, which its repair did not recover. T14 was not taken, so
channel 2's outputs keep the cause above.

The first build of the release 1.3 changes (release_1_3_rc1) then failed
global route with 40 overflowed edges, every one on a channel 2 net at the
east end of ``u_part1``: nets whose ports lie at x 169 to 172 um, with
their buffers at x 186 to 188 um, were routed east to the channel between
``u_part1`` and ``u_part3`` and back along the south margin. Three trials
from that build's tree stage (T15, T18) or placement (T17) looked for a
set-up that routes:

===== =========================================== =============================================
trial change                                      result at global route
===== =========================================== =============================================
T15   no routing adjustment in the south margin   the command as called multiplied every
      under ``u_part1``                           layer's resources about twentyfold, and the
                                                  route ended with 760 overflowed edges; it
                                                  says nothing about the margin
T17   T14's buffers at their ports' x             0 overflow after 27 extra iterations;
                                                  ``scan_in[17]``'s wire to ``u_part3`` grew
                                                  to 60.3 fF and 358.5 ps, 224.3 ps short of
                                                  setup, as ``scan_in[9]``'s did in T14
T18   the first route allowed to end congested    40 overflowed edges, and the incremental
                                                  route after electrical repair stopped on
                                                  them
T19   200 congestion iterations in place of 50    stopped after 62 with 42 overflowed edges
T20   T17, with every layer's adjustment at       0 overflow; setup +18.4 ps, hold +10.1 ps;
      0.15 in place of 0.20                       ``scan_in[19]``'s wire to ``u_part3``
                                                  158.0 ps
T21   T17, with electrical repair splitting       0 overflow; setup -183.2 ps at
      wires over 120 um at every stage            ``scan_out[18]``, hold -30.4 ps, 780 more
                                                  cells
===== =========================================== =============================================

Channel 2 has two ways through, and each costs the other: its jogs in the
south margin overflow it, and its jogs in the row channel push the scan
inputs to ``u_part1`` and ``u_part3`` into long detours. T20 gives the row
channel the tracks for both. Slack at SS in ps, tree stage against global
route:

======================= ===================== =====================
endpoint                release_1_2           T20
======================= ===================== =====================
``m2_axi_wdata[252]``   395.0 / 39.6          351.9 / 290.7
``m2_axi_wdata[12]``    354.8 / 272.4         358.8 / 358.6
``m2_axi_wdata[235]``   373.3 / 176.4         362.5 / 357.6
``scan_in[19]`` path    n/a                   46.9 / 18.4
======================= ===================== =====================

T20 went on into detailed route at twelve threads, with less room kept for
it. Its violations by iteration followed release_1_2's closely, and its end
was not reached:

============ ======== ======== ======== ======== ======== ======== ========
iteration    0        1        2        3        4        5        6
============ ======== ======== ======== ======== ======== ======== ========
release_1_2  12,815   2,800    2,592    163      28       16       15
T20          14,012   3,109    2,838    185      40       30       34
============ ======== ======== ======== ======== ======== ======== ========

Release_1_2's route ended with 0 markers. T20's channel 2 buffer placement
and routing adjustment are in the flow since, to be judged by the next
routed build.

Scan enable into the APB registers
----------------------------------

The flow SDC launched ``scan_en`` on ``clk`` (input delay 0 against the
core's reference), and the APB domain's registers caught it at their scan
enable pins against ``pclk``, within 1,250 ps. Neither sign-off mode times
that relation, since ``func`` holds the scan enable low and ``shift`` holds
it high. These pins were 64 of the check's 500 endpoints, and global route
read every one of them 60 to 89 ps worse than the routed top.

The flow SDC now gives the scan enable an input delay of 0 against the
``pclk`` reference as well, and cuts the ``clk`` launch into ``pclk`` and
the ``pclk`` launch into ``clk``. On the routed release_1_2 top those pins
then have 9.38 ns of setup slack against ``pclk``, and the clock gates'
and ``clk`` registers' scan enable pins are timed as before (worst hold
29.3 ps at FF, at ``u_csr.counter[27]_reg/SE``), so the shift paths through
the clock gates stay timed and repaired for hold (row R5). This change is in
the flow, and no routed build has measured it yet.

Endpoints of release_1_2
------------------------

The 20 endpoints farthest from the routed top at each stage, from the check
of release_1_2 (``make correlate``). The same lists after the changes need a
routed build, which release_1_3_rc1 did not reach.

After the tree stage (slack in ps at SS)::

    endpoint                  tree stage   routed  difference
    m2_axi_wdata[252]              395.0    203.0      +192.0
    m2_axi_wdata[235]              373.3    229.1      +144.1
    m2_axi_wdata[220]              349.0    219.2      +129.7
    m2_axi_wdata[230]              379.7    253.5      +126.2
    m2_axi_wdata[213]              377.4    251.5      +125.9
    m2_axi_wdata[135]              378.2    252.3      +125.9
    m2_axi_wdata[121]              355.4    230.0      +125.4
    m2_axi_wdata[227]              377.5    257.1      +120.5
    m2_axi_wdata[132]              385.0    264.8      +120.2
    m2_axi_wdata[133]              386.0    269.8      +116.3
    m2_axi_wdata[131]              369.2    254.5      +114.6
    m2_axi_wdata[12]               354.8    241.2      +113.5
    m2_axi_wdata[185]              389.7    276.6      +113.1
    m2_axi_wdata[250]              365.5    253.2      +112.3
    m2_axi_wdata[110]              359.0    247.0      +112.0
    m2_axi_wdata[102]              362.5    250.7      +111.7
    m2_axi_wdata[266]              392.9    282.3      +110.6
    m2_axi_wdata[113]              355.0    246.0      +109.1
    m2_axi_wdata[138]              375.1    266.4      +108.8
    m2_axi_wdata[191]              376.9    268.6      +108.4

After the global route (slack in ps at SS)::

    endpoint                           global route   routed  difference
    m2_axi_wdata[252]                          39.6    203.0      -163.4
    request_data[7]_reg/SE                     41.1    129.8       -88.6
    request_data[5]_reg/SE                     41.2    129.8       -88.6
    u_bridge.read_reg[21]_reg/SE               45.2    133.4       -88.1
    request_data[0]_reg/SE                     41.6    129.6       -88.0
    request_data[4]_reg/SE                     41.5    129.5       -88.0
    request_data[3]_reg/SE                     41.5    129.3       -87.7
    request_data[1]_reg/SE                     41.6    129.3       -87.7
    u_bridge.read_reg[24]_reg/SE               45.9    133.6       -87.7
    request_data[2]_reg/SE                     41.7    129.3       -87.6
    u_bridge.read_reg[0]_reg/SE                45.6    133.0       -87.4
    request_data[8]_reg/SE                     41.9    129.3       -87.3
    u_bridge.read_reg[23]_reg/SE               47.4    134.2       -86.8
    u_bridge.read_reg[25]_reg/SE               47.4    133.9       -86.5
    u_bridge.read_reg[31]_reg/SE               47.0    133.1       -86.1
    u_bridge.read_reg[29]_reg/SE               47.0    133.1       -86.0
    u_bridge.read_reg[30]_reg/SE               47.2    133.0       -85.9
    request_index[4]_reg/SE                    63.3    145.9       -82.7
    request_index[0]_reg/SE                    63.6    146.2       -82.6
    request_index[1]_reg/SE                    63.2    145.6       -82.4

Not run
-------

* No routed build has the scan enable change, so its effect on the margins
  after global route is not measured.
* T14, T15 and T17 to T21 stopped at global route, T20 in detailed route.
  Their slacks are global route's.
