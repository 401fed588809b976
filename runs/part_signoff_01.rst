part_signoff_01: first whole sign-off of scx_part
=================================================

We ran ``signoff run signoff/scx_part.toml -j 6`` on the routed and filled
partition of part_route_01 (``6_final.odb``, ``6_final.gds`` and the
synthesized netlist). It reached no verdict of PASS::

    FAIL  ir           0 of 2 items passed, 250 s
            fail drop/VDD: 1.1839 % (at most 1), 8.29 mV at u_count1.u_macro (55.588, 67.92)
            fail drop/VSS: 1.1014 % (at most 1), 7.71 mV at u_count1.u_macro (55.588, 67.92)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for scx_part: run once with --record, and commit it
    SIGNOFF FAIL scx_part (not signed off): 26 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every timing, layout and deck check passed. The main figures of the run:

=============================================== =========================
figure                                          value
=============================================== =========================
setup slack, func, SS / TT / FF (ps)            +27.4 / +86.5 / +113.7
hold slack, func, SS / TT / FF (ps)             +29.7 / +18.8 / +10.1
setup slack, shift, SS (ps)                     +3,627.4
clock latency, SS (ps)                          246.4
clock skew (ps)                                 43.5
port registers' worst offset from the mean (ps) 14.0
clock slew (ps)                                 20.4
placed cells                                    16,519
cell area                                       2,874.5 um2
utilization                                     60.3%
wire length                                     95,085 um
router violations                               0
DRC markers beyond a stock block's              0 (13,578 stock markers)
power, workload at TT                           26.3 mW, 22.2 mW of it in the macros
IR drop, VDD / VSS                              1.18% / 1.10% (limit 1.0%)
=============================================== =========================

Sign-off's slack lies within 4 ps of the flow's own extracted figures
(+23.2 ps setup at SS and +10.1 ps hold at FF). Slack on paths through the
SRAMs rests on their typical-only views and is an estimate.

IR drop
-------

The drop is worst at the supply pins of the counter macro ``u_count1.u_macro``.
Each counter macro draws 4.4 mW in the workload, its Liberty's internal
power at 1.25 ns and the 1.0 mW of the limits, and that current reaches its
M4 supply pins through the M5 straps of the macro grid. Only one 0.12 um
strap of each supply crosses ``u_count1.u_macro``, against two over
``u_count0.u_macro`` (0.83%, the next worst) and four over each staging
macro. The rest of the core drops under 0.5%. The power grid is not part of
the routing stages, so the two items stand in ``signoff/pending`` with their
figures. The macro power, and with it the drop, is an estimate on the
typical-only model.

Record
------

``runs/signoff.csv`` had no row for the partition. It is written by
``signoff run ... --record`` on the final run (part_signoff_02).

Not checked: the flat timing of the partition inside the top, and the
partition's views against its layout, which sign-off does not judge.
