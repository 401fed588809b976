top_signoff_03: scx_top signed off
==================================

The top of top_route_02 after the ECO stage of top_eco_01 (one port buffer
made a BUFx3, three buffers and one hold buffer inserted, nine nets routed
again with no marker) and its finish stage. The pending rows that
top_signoff_02 showed stale, and the two slew rows, were removed first.
``signoff run signoff/scx_top.toml -j 10 --record`` on the committed
configuration ended::

    SIGNOFF PASS scx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first start of the same run, before the slew rows were removed, had
failed only on them (``nothing fails under the pending row ... remove the
row``) and was stopped.

=================================== ===================================================
check                               result
=================================== ===================================================
slack, func                         setup +50.8 ps SS (``u_csr.counter[30]_reg/D``),
                                    hold +5.7 ps FF (``u_buffer.write_pointer[7]_reg/SI``)
slack, shift                        setup +1,099 ps SS, hold +5.7 ps FF
electrical                          13 of 13 items pass
drc                                 no marker beyond a stock block's
lvs, routing, grid, placement       pass
ir                                  1.11% at worst (estimate)
power                               132.6 mW, of it 126.9 mW in macros: each partition
                                    at its own run's 26.3 mW and the beat buffer macros
                                    (estimate)
clocks, sdc, constrained, crossings pass
structure, equiv, rtl, design       pass
bench, coverage, mutants, gatesim   pass
=================================== ===================================================

Own checks on the same layouts
------------------------------
``make -k top-views check-flat check-layout check-scan-final check-reset
check-scan correlate correlate-faults top-picture``, run beside the sign-off.
Their own lines::

    flat timing: PASS (func slow)
    flat timing: PASS (func fast)
    flat timing: PASS (shift slow)
    flat timing: PASS (shift fast)
    flat timing: fails on the planted fault (flat timing: FAIL (func slow) setup at slow, top: -349.2 ps to u_csr.counter[30]_reg/D)
    flat timing: stops without the partition's parasitics
    check_layout: PASS (scx_part) 0.4% SLVT, 0 cell list failures
    check_layout: PASS (scx_top) 0.1% SLVT, 0 cell list failures
    check_layout: fails on slvt
    check_layout: fails on clock_cell
    scan_shift: PASS (scx_top) 20 chains of 1694 1694 1694 66 1072 ... 1071 flops, 3452 shifts, no mismatch or X, 450 s
    reset_xcheck: PASS (rtl) scx_top 16 outputs over 4000 cycles, 40 register reads, 4 writes, 0 unknown, 0 wrong ...
    scan_shift: fails on scan_swapped_links.tcl
    scan_shift: fails on scan_long_chain.awk

Flat timing, by class (worst slack in ps):

========== ========== ========= ========== ==========
mode       top        partition crossing   write port
========== ========== ========= ========== ==========
func, SS   +50.8      +258.1    +84.4      +69.2
func, FF   +5.7       +8.2      +21.0      +32.7
shift, SS  +1,099.3   +9,068.3  +7,009.1   +6,937.5
shift, FF  +12.8      +13.3     +21.0      +42.9
========== ========== ========= ========== ==========

The layout check on the top reads, at SS, clock latency 501.1 to 556.3 ps,
skew 55.2 ps, and the port registers within 33.9 ps of the mean: one
register, the core reset synchronizer's first stage, lies past the tree's
own 30 ps aim (sign-off's clocks check passes). ``make correlate`` fails on
layer RC, as recorded in part_correlate_02.

make -k signoff
---------------
Afterwards ``make -k signoff SIGNOFF_RUN_JOBS=8`` ran in one go on the same
build folder, where every stage was up to date, so no stage was rebuilt. It
ended::

    SIGNOFF PASS scx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS scx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ...
    layer_rc FAIL fitted values, global route median 18.0% (at most 10%) p95 49.8% (at most 20%)
    make: *** [mk/correlate.mk:11: correlate] Error 1
    make: Target 'signoff' not remade because of errors.

Every own check printed the same lines as above, and the top's views were up
to date. Without ``--record``, the record item is judged and passes, hence
one more check at each level.
