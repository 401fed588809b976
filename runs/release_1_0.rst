release_1_0: both levels from an empty build folder
===================================================

A fresh clone of commit ``8efabd0`` with an empty build folder ran
``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in one go, with
no stage resumed from an earlier database. It took 3 h 4 min: the partition
to its views in 45 min, its sign-off in 6 min, the top to GDS in 1 h 53 min
(detailed route 1 h 24 min at twelve threads, 0 markers after 31
iterations), the top's sign-off in 23 min and the own checks in 16 min.
make ended with exit 2 on the failures listed below. The release sign-off
runs, ``signoff run signoff/NAME.toml --release``, and a second run of both
scan shift targets followed on the same build folder at commit ``9e100a2``,
which changes only documents, run records and the scan shift check.

Sign-off
--------

========= ================ ============================== ========================
level     ``--record``     ``--release``                  figures
========= ================ ============================== ========================
scx_part  SIGNOFF PASS, 28 SIGNOFF PASS, 29 checks        setup +34.7 ps SS, hold
          checks                                          +4.6 ps FF
scx_top   SIGNOFF PASS, 29 SIGNOFF PASS, 30 checks [1]_   setup +25.1 ps SS, hold
          checks                                          +7.0 ps FF (shift +1,100
                                                          and +7.0 ps)
========= ================ ============================== ========================

.. [1] The first top release run, started beside the partition's, failed
   ``levels`` and ``record``: the partition's run had emptied its report
   folder, so the top found no run that had judged the partition's GDS and
   counted its power as 27.5 mW. Run again alone, it passed.

Both levels meet their outline goals (9,950.8 and 74,732.6 um2). DRC shows
no marker beyond a stock block's, LVS traces the metal to the pins, and the
router left no marker. Power (26.3 mW a partition, 132.6 mW the top) and IR
drop (0.50% and 1.11%) rest on the SRAM macros' typical-only views and are
estimates.

Own checks
----------

The make run's own lines::

    flat timing: PASS (func slow)
    flat timing: FAIL (func fast) hold at fast, top: -17.0 ps to u_xbar.g_channel[1].entry[96]_reg/SI
    check_layout: PASS (scx_part) 0.5% SLVT, 0 cell list failures
    check_layout: PASS (scx_top) 0.1% SLVT, 0 cell list failures
    check_layout: fails on slvt
    check_layout: fails on clock_cell
    scan_shift: CANNOT RUN (scx_part) chain 3 is listed in place of chain 0
    reset_xcheck: PASS (rtl) scx_top 16 outputs over 13406 cycles, 105 register reads, 145 writes, 0 unknown, 0 wrong, 0 counter words unknown; ...
    reset_xcheck: fails on the lost reset (FAIL (reset_xcheck_lost_reset) ...)
    scan_shift: CANNOT RUN (scx_part) build/scx_part/reports/scan_chains.txt is newer than build/scx_part/5_place.odb
    layer_rc FAIL fitted values, global route median 14.6% (at most 10%) p95 41.8% (at most 20%)
    margins FAIL scx_top cts p95 45.5 ps (at most 40 ps), mean offset -5.1 ps, margin 0.0 ps
    margins FAIL scx_top grt p95 82.1 ps (at most 25 ps), mean offset -23.6 ps, margin 0.0 ps
    margins PASS scx_part cts p95 11.1 ps (at most 40 ps), mean offset +4.9 ps, margin 4.9 ps
    margins PASS scx_part grt p95 7.6 ps (at most 25 ps), mean offset -0.7 ps, margin 0.0 ps
    handoff_check: PASS (23 files, commit 8efabd0bf1)
    handoff_check: fails on the planted faults
    handoff_scan: fails on a broken chain

Every tripled-RC fault line failed as it must (layer RC 501.6% and 874.7%,
margins at both stages of both levels).

* Flat timing misses hold at FF in two places. The top's chain 1 now starts
  at ``u_xbar.g_channel[1].entry[96]_reg``, and ``scan_in[1]`` reaches it
  17.0 ps early: flat timing counts the port's budget from the mean of all
  registers, the partitions' too, which lies about 20 ps earlier at FF than
  the top's own mean that the flow and sign-off use. Inside ``u_part2``,
  ``u_batch_fill.hold_digit0[0]_reg`` to ``batch_digit0[0]_reg`` misses by
  4.2 ps, where the partition alone has 4.6 ps. Setup passes flat (worst
  +25.9 ps, ``scan_in[19]`` into ``u_part3``). The shift mode, which the
  target did not reach after that failure, was run on its own afterwards and
  misses hold by 6.4 ps from ``scan_in[0]`` to the head of chain 0
  (``u_core_reset.u_sync.stage[0]_reg``), for the same reason; its setup and
  every other class pass.
* Both scan shift targets stopped as unable to run: the tree stage now lists
  the chains where their segments fall and writes the chain report after the
  placed database. The check was corrected (``9e100a2``) and run again on
  the same layouts:
  ``scan_shift: PASS (scx_top) 20 chains ... 3452 shifts, no mismatch or X``
  and ``scan_shift: PASS (scx_part) 4 chains ... 2208 shifts, no mismatch or X``
  on the final layouts, and the partition passed on its tree-stage database
  (``make check-scan``).
* Layer RC and the top's stage margins miss requirements 7 and 8, as listed
  in ``signoff/pending``.

Layout targets
--------------

============================= ===================== =====================
figure                        scx_part              scx_top
============================= ===================== =====================
placed cells                  15,031                23,612
hold buffers                  2,197 (14.6%)         2,070 (8.8%, 211 um2)
clock latency at SS           204 to 272 ps         585 to 640 ps
clock skew at SS              68.1 ps               55.3 ps
port registers from the mean  27.2 ps at most       12.3 ps at most
SLVT share                    0.5%                  0.1%
============================= ===================== =====================

Before this release the routed partition held 3,987 hold buffers and the
routed top 5,400 (part_signoff_03, top_signoff_03). The top's hold buffers
by class are in top_cts_02. On the routed top they
are 1,246 at register data inputs (most behind the stream's data inputs),
363 at scan inputs, 115 at the beat buffer macros, 330 in logic and 3 at
partition inputs.

Not run or unchecked
--------------------

* The fitted layer values are not read by the flow (part_correlate_05).
