part_signoff_02: recorded sign-off of scx_part
==============================================

After part_signoff_01 the two IR drop items were listed in
``signoff/pending``, and the ECO stage gained the fixes of part_eco_01. The
rebuilt partition came out unchanged from the clock tree on (the ECO round
was clean again), so the database, GDS and figures are those of
part_signoff_01. We ran the whole sign-off again with ``--record``::

    OPEN  ir           0 of 2 items passed, 381 s
            fail drop/VDD: 1.1839 % (at most 1), 8.29 mV at u_count1.u_macro (55.588, 67.92) [open: ...]
            fail drop/VSS: 1.1014 % (at most 1), 7.71 mV at u_count1.u_macro (55.588, 67.92) [open: ...]
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN scx_part (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is not signed off. Every check but ``ir`` passes, and the IR
drop at the counter macros stands open with its figure and cause, which lie
in the power grid. ``runs/signoff.csv`` holds the run's main figures, which
the next run's ``record`` check compares against. It is written by the
sign-off command and changes only with ``--record``.

============================== =========================
check                          result
============================== =========================
placement, grid, macros        pass
routing, drc, lvs              pass (0 router markers, 0 DRC markers beyond a stock block's)
slack, clocks, electrical      pass (setup +27.4 ps at SS, hold +10.1 ps at FF)
sdc, constrained, exceptions   pass
bench, coverage, mutants       pass (5 survivors of 50, at 90% in both sets)
gatesim, equiv, rtl, structure pass
power                          pass (26.3 mW, an estimate on the SRAM models)
ir                             open (1.18% VDD, 1.10% VSS, limit 1.0%)
antenna                        not applicable (the kit has no antenna rules)
============================== =========================

The mutant survivors, the bench and the RTL checks belong to the RTL and
testbench. They pass here and are not changed by the layout flow.
