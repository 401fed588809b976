release_1_2: the top rebuilt from its placement with the clock changes of top_cts_04
====================================================================================

A fresh clone of commit ``1aac04c`` ran ``make build/scx_top/6_final.gds``
and then ``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``, in a
build folder that started as a copy of release_1_1's. Every stage compares
the content of its inputs, so the partition (its inputs unchanged since
release_1_1) and the top's synthesis, scan, floorplan and grid were taken as
release_1_1 built them, and the top was built again from its placement,
whose flow SDC changed. The placement had release_1_1's cell count and
setup slack (20,284 cells, +94.6 ps). Against release_1_1, the top's tree stage buffers
clock wires over 60 um before it balances the partitions' clock pins, the
beat buffer macros' read clocks lead the register mean by 95 ps in place of
120 ps, and the stream's data inputs lose the flow's 20 ps input hold budget
(top_cts_04). The release runs, ``signoff run signoff/NAME.toml --release``
with a folder of their own, ran on the same build.

The top took 2 h 30 min from its placement to GDS: placement 4 min 31 s,
tree stage 4 min 52 s, global route 12 min 51 s, detailed route 1 h 29 min
at twelve threads with 0 markers, ECO 35 min 29 s in two routing rounds
(19 output buffers upsized, 32 electrical misses to none), finish 2 min 17 s. A first build of
``a916864`` (the long-wire change alone) was stopped in detailed route when
the machine ran out of memory (top_cts_04).

Sign-off
--------

========= ================ ================ ====================================
level     ``--record``     ``--release``    figures
========= ================ ================ ====================================
scx_part  SIGNOFF PASS, 28 SIGNOFF PASS, 29 setup +26.8 ps SS, hold +13.1 ps FF
          checks                            (the release_1_1 partition)
scx_top   SIGNOFF PASS, 29 SIGNOFF PASS, 30 setup +65.1 ps SS, hold +9.7 ps FF
          checks                            (shift +1,088.8 and +9.7 ps)
========= ================ ================ ====================================

Against release_1_1 the top's setup rose from +26.6 to +65.1 ps (worst path
``m3_axi_awready`` into ``u_part3``) and its hold from +5.0 to +9.7 ps. Its
hold at SS is +33.1 ps, at the beat buffer's read data
(``beat_data[5]``), which the read clock's shorter lead binds. Power
(132.3 mW) and IR drop (1.06% VDD, 1.10% VSS) rest on the SRAM macros'
typical-only views and are estimates.

Own checks
----------

The make run's own lines::

    SIGNOFF PASS scx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: PASS (func slow)
    flat timing: PASS (func fast)
    flat timing: PASS (shift slow)
    flat timing: PASS (shift fast)
    flat timing: fails on the planted fault (flat timing: FAIL (func slow) setup at slow, top: -290.0 ps to u_csr.counter[223]_reg/D)
    flat timing: stops without the partition's parasitics
    check_layout: PASS (scx_part) 0.4% SLVT, 0 cell list failures
    check_layout: PASS (scx_top) 0.1% SLVT, 0 cell list failures
    check_layout: fails on slvt
    check_layout: fails on clock_cell
    scan_shift: PASS (scx_part) 4 chains of 1072 1072 1072 1071 flops, 2208 shifts, no mismatch or X, 60 s
    scan_shift: PASS (scx_top) 20 chains of 1694 1694 1694 66 1072 1072 1072 1071 ... flops, 3452 shifts, no mismatch or X, 629 s
    reset_xcheck: PASS (rtl) scx_top 16 outputs over 13406 cycles, ... 0 unknown, 0 wrong, ...
    reset_xcheck: fails on the lost reset (FAIL (reset_xcheck_lost_reset) ...)
    scan_shift: PASS (scx_part) 4 chains of 1072 1072 1072 1071 flops, 2208 shifts, no mismatch or X, 58 s
    scan_shift: fails on scan_swapped_links.tcl
    scan_shift: fails on scan_long_chain.awk
    layer_rc kit values, global route median 14.9% p95 49.4%
    layer_rc FAIL fitted values, global route median 14.5% (at most 10%) p95 41.5% (at most 20%)
    layer_rc once counted, global route median 14.7% p95 41.4%
    layer_rc scx_top alone, global route median 14.7% p95 41.2%
    layer_rc scx_part alone, global route median 11.6% p95 37.6%
    margins FAIL scx_top cts p95 98.8 ps (at most 40 ps), mean offset +8.9 ps, margin 8.9 ps
    margins FAIL scx_top grt p95 81.7 ps (at most 25 ps), mean offset -13.8 ps, margin 0.0 ps
    margins PASS scx_part cts p95 12.3 ps (at most 40 ps), mean offset +5.2 ps, margin 5.2 ps
    margins PASS scx_part grt p95 9.2 ps (at most 25 ps), mean offset +3.3 ps, margin 3.3 ps
    handoff_check: PASS (23 files, commit 1aac04c3f2)
    handoff_check: fails on the planted faults
    handoff_scan: fails on a broken chain

make ended with exit 2 after 3 h 27 min, because the correlation check
failed (requirements 7 and 8). Every tripled-RC fault line failed as it
must (layer RC 494.7% / 878.2%; top margins 1,066.3 / 1,279.0 ps, partition
55.1 / 92.8 ps).

Flat timing, by class (setup at SS, hold at FF, in ps):

============ ================= ================= ================= =================
mode, class  release_1_1       release_1_2       release_1_1       release_1_2
             setup             setup             hold              hold
============ ================= ================= ================= =================
func, top    +26.6             +110.0            +5.0              +4.0
func,        +335.4            +335.4            +13.1             +13.1
partition
func,        -13.9             +14.0             +7.9              +24.0
crossing
func, write  +20.7             +14.4             +26.8             +33.7
port
shift, worst +1,093.1          +1,088.8          +7.9              +13.5
============ ================= ================= ================= =================

* Flat setup now passes: the crossing path that missed in release_1_1
  (``scan_in[13]`` into ``u_part2``, -13.9 ps) is the same kind of path at
  +14.0 ps (``scan_in[19]`` into ``u_part3``). The routed clock pins of the
  partitions came 1 to 9 ps before the tree stage's figures (339.4, 325.1,
  341.0 and 332.0 ps against 347.8, 327.2, 350.1 and 333.0 ps at SS, before
  the ECO), where release_1_1's came up to 49 ps after them, and the
  partitions' registers sit 3 to 19 ps before the top's register mean at SS
  (573.1 to 589.0 ps against 592.1 ps).
* Flat hold at FF: the top's class is now bound by the stream's data inputs
  (``s_axis_tdata[4]``, +4.0 ps), which lost the flow's 20 ps budget; it was
  +5.0 ps at a beat buffer macro input in release_1_1. Sign-off's worst
  hold at FF is +9.7 ps, so it reads that input with at least as much;
  flat timing counts the input budgets from the register nearest the mean
  of all registers, the partitions' too, and sign-off from the top's own.
* The write-port class lost 6.3 ps of setup (+14.4 ps at ``m2_axi_bvalid``
  into ``u_part2``).

Layout targets
--------------

============================= ===================== =====================
figure                        scx_part              scx_top
============================= ===================== =====================
placed cells                  14,717                23,345
hold buffers                  1,927                 1,836 (7.9%, 187.1 um2)
clock latency at SS           204.8 to 253.0 ps     555.1 to 628.3 ps
clock skew at SS              48.2 ps               73.2 ps
port registers from the mean  13.7 ps at most       20.8 ps at most
SLVT share                    0.4%                  0.1%
============================= ===================== =====================

The top's hold buffers fell from 2,492 (10.4%) to 1,836 (7.9%): 1,101 at
register data inputs (1,548), of which 705 hold the stream's data at the
beat buffer's write registers (the port reference and the derates,
top_cts_04) and none the beat buffer's read data (256 in the tree stage of
``a916864``); 336 in logic (390); 372 at scan inputs and 12 more with logic
(379); 15 at partition inputs (140); none at the beat buffer macros' inputs
(35). The classes come from tracing each hold buffer forward to the pins it
reaches on the final database.

Correlation
-----------

Requirement 7 on this build: 14.5% at the median and 41.5% at the 95th
percentile under the fitted values (release_1_1: 13.6% and 40.9%), a miss.

Requirement 8 at the top: 98.8 ps after the tree and 81.7 ps after global
route at the 95th percentile, from 162.2 ps and 91.9 ps in release_1_1,
still a miss; the partition passes with 12.3 ps and 9.2 ps. Of the 500
endpoints that the check compares, those over 60 ps apart are, after the
tree, 69 of channel 2's write-port outputs (``m2_axi_wdata``, the tree
stage up to 192 ps better than the routed top), 13 ``request_data`` and
10 ``u_bridge.read_reg`` registers and 9 ``m2_axi_awaddr`` outputs; after
global route, 32 ``u_bridge.read_reg`` and 13 ``request_data`` registers,
whose scan enable pins global route reads up to 89 ps worse than the routed
top, and ``m2_axi_wdata[252]`` at 163 ps worse. The long clock wires of
release_1_1 no longer appear among them.

Not run or unchecked
--------------------

* The partition was not rebuilt; its figures and its layout are
  release_1_1's.
* The top's fast view: its ``clk`` tree paths are 198.8 to 397.3 ps, the minimum
  below the maximum, where release_1_1's fast view had a maximum of 267.8 ps
  under its minimum of 281.4 ps. The cause of that was not found.
* The reset campaign (``make reset-campaign``) was not run on this build,
  since the RTL is unchanged since reset_check_01.
