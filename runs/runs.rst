Kerrville-SCX runs
==================

One row for each run that reached a stage. Setup figures are at the slow
corner and hold at the fast corner, in ps. Slack through the SRAM macros rests
on their typical-only views and is an estimate.

=============== ========= ============ ========== ========== ========== ======== ========== ==========
run             level     stage        setup WNS  setup TNS  hold WNS   overflow DRC        cell area
                                                                                  markers    (um2)
=============== ========= ============ ========== ========== ========== ======== ========== ==========
part_synth_01   scx_part  synthesis    n/a        n/a        n/a        n/a      n/a        4,482 [1]_
part_place_01   scx_part  placement    0 (+54.8)  0          -13.1      n/a      n/a        2,324.9
part_cts_01     scx_part  clock tree   0 (+10.4)  0          0 (+14.1)  n/a      n/a        2,874.5
part_route_01   scx_part  routed       0 (+23.2)  0          0 (+10.1)  0        0          2,874.5
part_signoff_01 scx_part  sign-off     0 (+27.4)  0          0 (+10.1)  0        0 [2]_     2,874.5
part_signoff_03 scx_part  sign-off     0 (+34.2)  0          0 (+8.1)   0        0 [2]_     2,904.4
top_place_01    scx_top   placement    0 (+225.4) 0          -8.2       n/a      n/a        3,328
top_place_02    scx_top   placement    0 (+196.6) 0          -13.0      n/a      n/a        3,337.2
top_cts_01      scx_top   clock tree   0 (+32.5)  0          0 (+12.6)  n/a      n/a        4,249.4
top_groute_01   scx_top   global route 0 (+28.3)  0          0 (+10.1)  0        n/a        4,259.8
top_route_01    scx_top   routed       -4.0       -4.0       0 (+8.1)   0        0          4,259.8
top_signoff_01  scx_top   sign-off     -12.7 [3]_ -12.7      0          0        38 [4]_    4,259.8
top_route_02    scx_top   routed       0 (+50.8)  0          0 (+2.3)   0        0          4,266.3
top_signoff_02  scx_top   sign-off     0 (+50.8)  0          0 (+2.3)   0        0 [2]_     4,266.3
top_signoff_03  scx_top   sign-off     0 (+50.8)  0          0 (+5.7)   0        0 [2]_     4,266.6
release_1_0     scx_part  placement    0 (+60.2)  0          -13.3      n/a      n/a        2,327.9
release_1_0     scx_part  clock tree   0 (+15.1)  0          0 (+13.4)  n/a      n/a        2,721.4
release_1_0     scx_part  global route 0 (+16.3)  0          0 (+11.1)  0        n/a        2,721.9
release_1_0     scx_part  routed       0 (+33.1)  0          0 (+4.6)   0        0          2,721.9
release_1_0     scx_part  sign-off     0 (+34.7)  0          0 (+4.6)   0        0 [2]_     2,721.9
release_1_0     scx_top   placement    0 (+106.8) 0          -12.2      n/a      n/a        3,337.1
release_1_0     scx_top   clock tree   -7.1 [5]_  -7.1       0 (+1.6)   n/a      n/a        3,910.2
release_1_0     scx_top   global route -5.1 [5]_  -6.2       0 (+7.6)   0        n/a        3,930.1
release_1_0     scx_top   routed       0 (+11.7)  0          0 (+6.8)   0        0          3,930.1
release_1_0     scx_top   sign-off     0 (+25.1)  0          0 (+7.0)   0        0 [2]_     3,930.2
release_1_1     scx_part  placement    0 (+60.0)  0          -13.2      n/a      n/a        2,324.2
release_1_1     scx_part  clock tree   0 (+12.6)  0          0 (+14.9)  n/a      n/a        2,683.6
release_1_1     scx_part  global route 0 (+9.7)   0          0 (+10.7)  0        n/a        2,683.9
release_1_1     scx_part  routed       0 (+25.4)  0          0 (+13.1)  0        0          2,685.2
release_1_1     scx_part  sign-off     0 (+26.8)  0          0 (+13.1)  0        0 [2]_     2,685.2
release_1_1     scx_top   placement    0 (+94.6)  0          -20.2      n/a      n/a        3,332.6
release_1_1     scx_top   clock tree   0 (+29.2)  0          0 (+14.9)  n/a      n/a        3,906.1
release_1_1     scx_top   global route 0 (+10.9)  0          -30.4 [6]_ 0        n/a        3,964.7
release_1_1     scx_top   routed       0 (+2.6)   0          0 (+5.0)   0        0          3,968.3
release_1_1     scx_top   sign-off     0 (+26.6)  0          0 (+5.0)   0        0 [2]_     3,968.3
release_1_2     scx_top   placement    0 (+94.6)  0          -14.6      n/a      n/a        3,332.6
release_1_2     scx_top   clock tree   0 (+36.1)  0          0 (+14.9)  n/a      n/a        3,886.4
release_1_2     scx_top   global route 0 (+25.3)  0          0 (+10.1)  0        n/a        3,904.1
release_1_2     scx_top   routed       0 (+40.4)  0          0 (+9.7)   0        0          3,905.1
release_1_2     scx_top   sign-off     0 (+65.1)  0          0 (+9.7)   0        0 [2]_     3,905.1
release_1_3_rc1 scx_part  sign-off     0 (+25.7)  0          0 (+13.1)  0        0 [2]_     2,774.4 [7]_
release_1_3_rc1 scx_top   placement    0 (+71.9)  0          -15.2      n/a      n/a        3,332.0
release_1_3_rc1 scx_top   clock tree   0 (+20.8)  0          0 (+12.5)  n/a      n/a        3,892.8
release_1_3_rc1 scx_top   global route n/a        n/a        n/a        40 [8]_  n/a        n/a
release_1_3     scx_part  sign-off     0 (+27.4)  0          0 (+13.0)  0        0 [2]_     2,775.0
release_1_3     scx_top   placement    0 (+90.2)  0          -15.0      n/a      n/a        3,329.6
release_1_3     scx_top   clock tree   0 (+13.9)  0          -15.9      n/a      n/a        3,903.2
release_1_3     scx_top   global route 0 (+0.8)   0          -2.1       0        n/a        3,916.9
release_1_3     scx_top   routed       -6.1       -6.1       -1.9       0        0 [3]_     3,916.9
release_1_3     scx_top   finished     0 (+35.6)  0          -1.5 [9]_  0        0          3,934.8
release_1_3     scx_top   sign-off     0 (+39.3)  0          0 (+10.6)  0        0 [2]_     3,934.8
=============== ========= ============ ========== ========== ========== ======== ========== ==========

.. [1] Standard cells and macros together.
.. [2] Beyond a stock block's markers, which sign-off does not judge.
.. [3] On the routed top before its ECO stage, as the router left it.
.. [4] Of rule M4.W.5, at the west edge's pins, beyond a stock block's markers.
.. [5] Under the flow's SDC, which checks the partitions' inputs with 20 ps
   more setup uncertainty than sign-off. The worst path was ``scan_in[19]``
   into ``u_part3``.
.. [6] Global route read the clock pins of ``u_part2`` and ``u_part3`` up
   to 140 ps later than the tree stage (part_correlate_06). The routed
   database met hold.
.. [7] Sign-off failed on the port buffer check at ``scan_in[2]``; fixed in
   ``31b8ccb`` and passed in a partition build of its own (release_1_3_rc1).
.. [8] Global route stopped with 40 overflowed edges on channel 2's nets at
   the east end of ``u_part1`` (top_correlate_02).
.. [9] Under the flow's SDC, which checks the partitions' inputs with 40 ps
   more hold uncertainty than sign-off. The worst path was ``m1_axi_wready``
   into ``u_part1``.

Bench runs
----------

=================== ====== ====================================================
run                 result figures
=================== ====== ====================================================
bench, 12 runs      pass   ``FIGURE batch_cycles 865``, 4.6 s of simulation
coverage, top       pass   99.56% lines (685/688), 98.26% branches (339/345)
coverage, partition pass   100% lines (429/429), 98.31% branches (232/236)
mutants, partition  pass   27 of 30 drawn, 18 of 20 in control logic
mutants, top        pass   28 of 30 drawn, 16 of 20 in control logic
=================== ====== ====================================================

The mutant survivors and why each changes nothing that the specification
constrains at the ports are given in the bench record.

Correlation, check and trial runs
---------------------------------

================= ============ ==========================================================
run               result       figures
================= ============ ==========================================================
part_correlate_03 fail         layer RC on the whole engine, 24.8% / 57.9%
part_correlate_04 fail         coupling at the net's own node, 12.8% / 41.4% (best)
part_correlate_05 not adopted  fitted values in the flow: top global route, 16 overflows
top_correlate_01  fail         top stage margins at SS alone, 70.6 / 74.9 ps at p95
top_cts_02        trial        top hold buffers after the tree, 5,325 to 1,652
reset_check_01    pass         lost resets caught, 72 to 81 of 100
release_1_0       see record   layer RC 14.6% / 41.8%, top margins 45.5 / 82.1 ps, flat
                               hold -17.0 ps at FF
part_eco_02       trial        partition ECO to 13 ps of hold, +4.6 to +13.0 ps at FF
top_cts_03        trial        partition clock pins balanced, global route +14.3 / +8.9 ps
part_correlate_06 fail         fitted values in the flow, 13.6% / 40.9%, top margins
                               162.2 / 91.9 ps
release_1_1       see record   flat hold passes, flat setup -13.9 ps at SS
top_cts_04        trial        long clock wires before the partition balancing, beat
                               buffer read lead; tree-stage hold buffers 2,133 to 1,866
release_1_2       see record   flat timing passes, top hold buffers 1,836 (7.9%)
release_1_3_rc1   fail         partition port buffer check, top global route overflow
top_correlate_02  attempt      channel 2's detours and the scan enable budget; trials
                               T14 to T18 at global route
release_1_3       pass         both levels signed off, flat timing passes in both modes,
                               top route finished by two resumed sessions
top_correlate_03  diagnosis    release_1_3's stage margins by endpoint: the scan enable
                               tree after global route, flat-round hold buffers after the
                               tree
release_1_4       pass         release_1_3's inputs, top routed and finished by make alone
                               (two automatic resumes); both levels signed off
================= ============ ==========================================================
