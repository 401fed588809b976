part_floorplan_01: partition rectangle, macros and hold room
============================================================

The floorplan stage sizes the core from the scan netlist and its five macros
at 53% utilization, with the core's width 1.16 times its height, and adds a
2.16 um margin for the die. With the scan netlist of part_synth_01:

======================================= ====================
figure                                  value
======================================= ====================
cells and macros after scan             4,846.7 um2
core                                    102.816 x 88.560 um
die                                     107.136 x 92.880 um
scan netlist over the core              53.2%
plan's first estimate (22,000 cells)    about 113 x 97 um
======================================= ====================

The macros are found by query. The fill buffer is the staging macro nearest
the ``in_data`` ports, counted in cells, and the sorted buffer the one nearest
the ``m_axi_wdata`` ports. They land on the west edge (north) and the east
edge (south), the pass-1 buffer on the west edge (south), each with its pins
toward the core. The counter macros go where a rough global placement pulls
them, clear of the other macros' halos and hold strips::

    macros: fill u_stage_x.u_macro, pass u_stage_y.u_macro, sorted u_stage_z.u_macro
    macros: counter u_count0.u_macro wanted at 39.9 57.1, placed at 39.744 56.160 R0
    macros: counter u_count1.u_macro wanted at 47.2 53.1, placed at 51.408 54.000 MY

Hold room
---------

The first floorplan kept a strip of half density beside each macro's pins,
sized only for five hold buffers an input. ``tests/check_floorplan.tcl``
failed on it after placement::

    macros: 16.0 um2 beside the pins of u_stage_y.u_macro, 21.6 needed
    macros: 20.5 um2 beside the pins of u_stage_z.u_macro, 21.6 needed

Two causes showed in the strips. The read-data registers of each wrapper
(64 flops) cluster at the macro's outputs in the same strip, and the global
placer left cells in the halo, which has no rows, so that legalization pushed
them into the strip. We now size the strip for the output registers as well
(2.16 um beside a staging macro, 4.752 um beside a counter macro) and put a
full blockage over each halo during global placement. Free room within
3.24 um of the pins, against five ``HB1xp67`` an input:

=================== ============ ============ ========
macro               before (um2) after (um2)  needed
=================== ============ ============ ========
``u_stage_y``       16.0         69.3         21.6
``u_stage_z``       20.5         68.5         21.6
``u_stage_x``       not failed   102.3        21.6
``u_count0``        not failed   64.0         41.4
``u_count1``        not failed   68.6         41.4
=================== ============ ============ ========

The check was also run on a copy with four planted faults
(``tests/cases/floorplan_faults.tcl``) and failed on each: a write-port pin on
the north edge, the fill buffer with its pins toward the core's west edge, a
cell in a counter
macro's halo and a broken scan chain.

Not yet checked: whether the hold buffers that clock tree repair adds
actually fit in this room, which shows only after that stage.
