part_route_01: global and detailed routing of scx_part
======================================================

The partition of part_cts_01 is routed on M2 to M6 for signals and M4 to M6
for the clock, with a quarter of every layer's tracks held back from global
routing, as in the kit's own flow. ``make part-groute`` routes globally,
repairs on global-route parasitics with the 25 ps setup and 10 ps hold
margins, and checks antennas. ``make part-droute`` starts only when global
routing left no overflow and setup slack no worse than -10 ps. It fills
every row with decap and filler cells first, routes at six threads, and
extracts with OpenRCX for its report. ``make part-eco`` found nothing to
repair, and ``make part-final`` closed no further gap.

Global route
------------

Global routing is light. No layer is above 30% of its derated capacity, and
the extra iterations ended the early overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              178379         45887           25.72%             0 /  0 /  0
    M3              251442         75052           29.85%             0 /  0 /  0
    M4              193334         27211           14.07%             0 /  0 /  0
    M5              213683         12551            5.87%             0 /  0 /  0
    M6              160550          5920            3.69%             0 /  0 /  0

Setup was -1.4 ps before repair and +3.4 ps after, on the same write-port
gate enable as at the clock tree (``m_axi_wready`` to ``u_next_gate``), short
of the 25 ps margin::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.378 | ...
    final |       0 |       0 |        0 |      0 |     2 |    +0.0% |    3.433 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold stayed above its margin, so no buffer was added. We did not change the
layer adjustment, since nothing in the congestion report called for it.

Detailed route
--------------

The first attempt stopped in the fill step. The decap cells are all an even
number of sites wide and cannot close an odd gap::

    [ERROR DPL-0002] Could not fill gap of 39 sites (2.11x0.27 um) at (20.09, 2.16) um

The fillers now go in with the decap. The second attempt stopped because a
gap next to an SLVT cell takes an SLVT filler::

    [ERROR DPL-0050] No fillers found for SLVTN.

The fill list now holds the decap and filler cells of both flavours in use.
The third attempt routed clean::

    [INFO DRT-0199]   Number of violations = 4888.
    [INFO DRT-0199]   Number of violations = 574.
    [INFO DRT-0199]   Number of violations = 276.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:06:35, elapsed time = 00:23:37, memory = 6873.77 (MB), peak = 8731.13 (MB)

Signal wire length is 95,100 um (global route estimated 125,800 um), of
which 47% is on M3 and 24% on M2, with about 158,000 vias. The kit's
technology LEF gives no antenna rule, so ``check_antennas`` finds nothing at
either stage and there is nothing to repair.

Result
------

================================ ============= ============= =============
figure                           clock tree    global route  routed
================================ ============= ============= =============
setup WNS / TNS, slow (ps)       0 / 0         0 / 0         0 / 0
worst setup slack, slow (ps)     +10.4         +3.4          +23.2
worst hold slack, fast (ps)      +14.1         +11.0         +10.1
global-route overflow            n/a           0             n/a
router violations                n/a           n/a           0
skew, slow / fast (ps)           46.9 / 27.1   49.6 / 30.9   43.5 / 27.6
mean latency, slow / fast (ps)   262.4 / 154.7 270.5 / 160.2 246.4 / 147.3
worst port register offset (ps)  +13.0         +14.9         +14.0
cells (taps, fill, macros aside) 16,519        16,519        16,519
cell area (um2)                  2,874.5       2,874.5       2,874.5
utilization                      60.3%         60.3%         60.3%
SLVT share                       0.2%          0.2%          0.2%
run time (s)                     84            124           1,568
================================ ============= ============= =============

Slack at the clock tree and global route is from estimated wires, the routed
column from extracted parasitics. Extracted setup came out 20 ps better than
the global-route estimate, and hold 1 ps worse. The ECO stage read the
extracted parasitics at both corners and found every slack positive::

    round 1 before setup_slow 23.2 hold_slow 32.9 setup_fast 116.7 hold_fast 10.1
    round 1 clean

Not checked here: the correlation of each stage's slack with routed slack
over the worst 500 endpoints, and the fit of layer RC to extraction, which
the stage margins and wire estimates still rest on. The ECO's repair path
(incremental global and detailed route) has not run on this design, since
no round found a miss.
