top_route_02: second pass of scx_top to the routed database
=============================================================

What changed from top_route_01
------------------------------
- West pins reach 48 nm into the die (``flow/top_floorplan.tcl``), against
  the 44 nm width rule M4.W.5 that 38 markers broke in top_signoff_01.
- Channel 2's input buffers stay at their south-edge ports
  (``flow/top_place.tcl``), so that the outside driver no longer drives the
  wire over ``u_part1`` (401 ps of slew in top_signoff_01).
- The flow SDC checks the partitions' inputs with 40 ps more hold and 20 ps
  more setup uncertainty at their clock pins, the gap between the views and
  flat timing (top_flat_02).

Placement to global route
-------------------------
Four threads. From each stage's report (setup at SS, hold at FF, the flow's
own timing with the partitions' views):

============== ========== ========= ======= ============ =============================
stage          setup (ps) hold (ps) cells   area (um2)   notes
============== ========== ========= ======= ============ =============================
placement      +178.0     -13.1     20,346  3,338.8      3 min 18 s
clock tree     +31.2      +12.8     26,866  4,257.2      5,325 hold buffers; skew 47.0 ps SS, port registers within 22.6 ps
global route   +33.3      +10.2     26,950  4,266.3      overflow 0; 74 more hold buffers
============== ========== ========= ======= ============ =============================

Detailed route
--------------
At ten threads the router ran all 64 iterations of its limit in 1 h 38 min
and held up to 31 GB. The violations at the end of each iteration::

    0th 9146; 1st 2373; 2nd 2140; 3rd 164; 4th 25; 5th 21; 6th 21; 7th 3;
    9th 2; 19th 1; ... 60th 1

From the 19th iteration on, one marker stayed::

    violation type: Metal Spacing
        srcs: net:VSS net:delaynet_108_clk
        bbox = (34.0270, 122.0490) - (34.0530, 122.0760) on Layer M2

It lies by the south edge of a beat buffer macro (lane 0, x 30.3 to 38.7 um,
from y 123.6 um), where the clock net's M2 wire runs beside the rail. The
stage stopped, as it must with a marker, and kept the database aside.
Extracted, that database read setup +50.8 ps at SS and hold +2.3 ps at FF.

Fix
---
``flow/top_droute.tcl`` now takes the signal and clock nets named in the
last markers, destroys their wires and routes again, twice at most, as the
ECO stage already does. With ``DROUTE_RESUME`` set, it resumes from the
database that the first route left, which is how this run went on without
routing the whole top again.

The first resumed run destroyed the one net's wires and routed again with
the tree's trunk nets still under their double-spacing rule. Its first
iteration ended with 1,064 spacing markers (389 on M1, 675 on M2) and the
second with the same 1,064, so it was stopped: the ECO stage takes that rule
off before it routes again, for this reason, and the stage now does too.
The second resumed run (24 min in all, the router's own part 4 min 40 s)
ended with 0 markers. Extracted, the routed top reads::

    setup_slack_ps_slow 50.8
    hold_slack_ps_fast 2.3
    router_violations 0
    cell_rule_failures 0

The hold figure is the flow's, with the 40 ps more hold uncertainty at the
partitions' inputs. The ECO stage's first round found nothing to repair::

    round 1 before setup_slow 50.8 hold_slow 28.7 setup_fast 258.3 hold_fast 2.3
    round 1 clean
