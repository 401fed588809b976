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
=============== ========= ============ ========== ========== ========== ======== ========== ==========

.. [1] Standard cells and macros together.
.. [2] Beyond a stock block's markers, which sign-off does not judge.
.. [3] On the routed top before its ECO stage, as the router left it.
.. [4] Of rule M4.W.5, at the west edge's pins, beyond a stock block's markers.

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
