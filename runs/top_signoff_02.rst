top_signoff_02: whole sign-off of the second routed top
======================================================

``signoff run signoff/scx_top.toml -j 12 --record`` on the committed
configuration, on the top of top_route_02 after its ECO stage, whose first
round found nothing to repair in the flow's timing. The command's lines that
did not pass::

    OPEN  electrical   11 of 13 items passed, 49 s
            fail slew/func/SS: 2 pins over; worst output5146/Y 0.3264 ns (at most 0.32), u_link3.g_stage[0].u_skid_gate.u_icg/ENA 0.3204 ns (at most 0.32) [open: ...]
            fail slew/shift/SS: 2 pins over; worst output5146/Y 0.3264 ns (at most 0.32), u_link3.g_stage[0].u_skid_gate.u_icg/ENA 0.3204 ns (at most 0.32) [open: ...]
    FAIL  slack        36 of 37 items passed, 49 s
            fail pending/setup/func/SS: nothing fails under the pending row scx_top:slack:setup/func/SS: remove the row
    FAIL  drc          3 of 4 items passed, 639 s
            fail pending/rule/M4.W.5: nothing fails under the pending row scx_top:drc:rule/M4.W.5: remove the row
    SIGNOFF FAIL scx_top (not signed off): 26 passed; failed: drc, slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ===================================================
check                               result
=================================== ===================================================
drc                                 no marker beyond a stock block's; the M4.W.5 row
                                    is stale
slack, setup SS / hold FF           +50.8 ps (``u_csr.counter[30]_reg/D``) / +2.3 ps
                                    (``u_ingress.used_slots[6]_reg/SI``), both modes;
                                    the setup row is stale
write ports                         ``m2_axi_awready``, which missed by 12.7 ps in
                                    top_signoff_01, now meets
electrical                          2 pins over the 320 ps slew limit at SS: an output
                                    port buffer (326.4 ps) and a clock gate's enable
                                    (320.4 ps); the 11 port buffer inputs of
                                    top_signoff_01 are within it
lvs, routing, grid, placement       pass
ir                                  pass: 1.11% at worst (estimate)
power                               132.6 mW, each partition at its own run's 26.3 mW
                                    (estimate)
clocks, sdc, constrained, crossings pass
structure, equiv, rtl, design       pass
bench, coverage, mutants, gatesim   pass
=================================== ===================================================

The two stale rows were removed from ``signoff/pending``. The two slew
misses were in the flow's own check of the same layout too
(``sta::max_slew_violation_count`` 2), which the ECO stage did not look at:
it judged timing only, and its round was clean. The ECO stage now counts
slew and capacitance misses at the top and runs ``repair_design`` (5%
margin) before the timing repair.
