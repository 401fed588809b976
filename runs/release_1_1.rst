release_1_1: both levels from an empty build folder, with the closure changes
=============================================================================

A fresh clone of commit ``cc1dc4b`` with an empty build folder ran
``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in one go. It
differs from release_1_0 in four flow changes: the partition's ECO keeps
13 ps of hold (part_eco_02), the top's tree stage balances the partitions'
clock pins against the top's register mean and the flow SDC gives the
stream and scan inputs 20 ps more hold (top_cts_03), and every stage reads
the fitted wire values (part_correlate_06). The partition took 40 min to its
views, the top 2 h 24 min to GDS (global route 15 min, detailed route
1 h 41 min at twelve threads with 0 markers, ECO 17 min), and each level's
sign-off followed its GDS. The release runs,
``signoff run signoff/NAME.toml --release`` with a folder of their own,
ran on the same build.

Sign-off
--------

========= ================ ================ ====================================
level     ``--record``     ``--release``    figures
========= ================ ================ ====================================
scx_part  SIGNOFF PASS, 28 SIGNOFF PASS, 29 setup +26.8 ps SS, hold +13.1 ps FF
          checks           checks
scx_top   SIGNOFF PASS, 29 SIGNOFF PASS, 30 setup +26.6 ps SS, hold +5.0 ps FF
          checks                            (shift +1,091 and +5.0 ps)
========= ================ ================ ====================================

Against release_1_0, the partition's hold rose from +4.6 to +13.1 ps and its
setup fell from +34.7 to +26.8 ps, and the top's setup rose from +25.1 to
+26.6 ps while its hold fell from +7.0 to +5.0 ps, the top's ECO margin.
Power (26.2 mW a partition, 132.3 mW the top) and IR drop (0.59% and
1.10%) rest on the SRAM macros' typical-only views and are estimates.

Own checks
----------

The make run's own lines::

    flat timing: FAIL (func slow) setup at slow, crossing: -13.9 ps to u_part2/u_batch_fill.link_digit1[3]_reg/SI
    flat timing: PASS (func fast)
    check_layout: PASS (scx_part) 0.4% SLVT, 0 cell list failures
    check_layout: PASS (scx_top) 0.1% SLVT, 0 cell list failures
    check_layout: fails on slvt
    check_layout: fails on clock_cell
    scan_shift: PASS (scx_part) 4 chains of 1072 1072 1072 1071 flops, 2208 shifts, no mismatch or X, 63 s
    scan_shift: PASS (scx_top) 20 chains of 1694 1694 1694 66 1072 1072 1072 1071 ... flops, 3452 shifts, no mismatch or X, 521 s
    reset_xcheck: PASS (rtl) scx_top 16 outputs over 13406 cycles, ... 0 unknown, 0 wrong, ...
    reset_xcheck: fails on the lost reset (FAIL (reset_xcheck_lost_reset) ...)
    scan_shift: PASS (scx_part) 4 chains of 1072 1072 1072 1071 flops, 2208 shifts, no mismatch or X, 48 s
    scan_shift: CANNOT RUN (scx_part, scan_swapped_links) write_verilog failed (log build/checks/scan/scx_part/scan_swapped_links/write_netlist.log)
    scan_shift did not fail on scan_swapped_links.tcl
    layer_rc FAIL fitted values, global route median 13.6% (at most 10%) p95 40.9% (at most 20%)
    margins FAIL scx_top cts p95 162.2 ps (at most 40 ps), mean offset +38.6 ps, margin 38.6 ps
    margins FAIL scx_top grt p95 91.9 ps (at most 25 ps), mean offset -18.2 ps, margin 0.0 ps
    margins PASS scx_part cts p95 12.3 ps (at most 40 ps), mean offset +5.2 ps, margin 5.2 ps
    margins PASS scx_part grt p95 9.2 ps (at most 25 ps), mean offset +3.3 ps, margin 3.3 ps
    handoff_check: PASS (23 files, commit cc1dc4b9aa)
    handoff_check: fails on the planted faults
    handoff_scan: fails on a broken chain

make ended with exit 2 after 3 h 50 min. Every tripled-RC fault line failed
as it must.

The shift mode of flat timing, which the make run did not reach after the
functional mode's miss, was run on its own on the same build::

    flat timing: PASS (shift slow)
    flat timing: PASS (shift fast)

* The partition scan check on the tree stage's database passed, but could
  not plant its swapped-links fault: the case script followed plain buffers
  from ``scan_in[0]``, and that port now drives a hold buffer
  (``hold2448``, HB4xp67) on the tree stage's database. The script now follows hold buffers too, and the check, run again
  on the same build, passed and failed on both planted faults::

      scan_shift: PASS (scx_part) 4 chains of 1072 1072 1072 1071 flops, 2208 shifts, no mismatch or X, 48 s
      scan_shift: fails on scan_swapped_links.tcl
      scan_shift: fails on scan_long_chain.awk

* Flat hold at FF now passes in both modes (functional: top +5.0 ps,
  partition +13.1 ps, crossing +7.9 ps, write ports +26.8 ps), where
  release_1_0 missed by 17.0, 6.4 and 4.2 ps.
* Flat setup at SS misses by 13.9 ps from ``scan_in[13]`` into ``u_part2``'s
  scan input, a path that carries no data in the functional mode. Flat
  timing takes its port reference at ``u_buffer.g_side[119].stored[0]_reg``,
  clocked 613.3 ps after the source at SS, where sign-off's reference stands
  at the top's own mean of 581.4 ps. The routed clock pins of ``u_part2``
  and ``u_part3`` came 43 and 49 ps later than the tree stage had estimated
  them (374.2 and 378.7 ps against 331.6 and 329.3 ps), so those two
  partitions' registers (622.2 and 626.8 ps) sit 41 to 45 ps after the top's
  mean and pull the mean of all registers late. Their branch is the long
  clock wire of part_correlate_06. The other three classes pass (top
  +26.6 ps, partition +335.4 ps, write ports +20.7 ps).

Layout targets
--------------

============================= ===================== =====================
figure                        scx_part              scx_top
============================= ===================== =====================
placed cells                  14,717                23,988
hold buffers                  1,927                 2,492 (10.4%, 253.5 um2)
clock latency at SS           204.8 to 253.0 ps     543.5 to 622.1 ps
clock skew at SS              48.2 ps               78.6 ps
port registers from the mean  13.7 ps at most       26.4 ps at most
SLVT share                    0.4%                  0.1%
============================= ===================== =====================

The top's hold buffers by class: 1,548 at register data inputs (302 more
than release_1_0; the stream's data inputs now carry the 20 ps input hold
budget), 390 in logic, 369 at scan inputs and 10 more with logic, 140 at
partition inputs (137 more; global route, which read two partitions' clock
pins late, repaired hold at their inputs) and 35 at the beat buffer macros.
The partition's fell from 2,197 to 1,927. The classes come from tracing each
hold buffer forward to the pins it reaches on the final database.

Not run or unchecked
--------------------

* T7's buffering of long clock wires (part_correlate_06) is not in this
  build.
* The top's fast view gives a maximum clock tree path of 267.8 ps, under
  its minimum of 281.4 ps, where release_1_0's gave 196.9 and 407.7 ps. The
  cause was not found. The clock report's range at FF (333.8 to 414.9 ps)
  is the figure for integration.
* The reset campaign (``make reset-campaign``) was not run on this build,
  since the RTL is unchanged since reset_check_01.
