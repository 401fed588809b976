part_signoff_03: scx_part signed off
====================================

part_signoff_02 left the static drop open at the counter macros, 1.18% on VDD
and 1.10% on VSS against the partition's 1.0% share, because only one or two
M5 straps of the core's 5.4 um pitch crossed each 8.36 um wide macro. Two
changes went into the rebuild, from the floorplan on:

* A grid of its own over each counter macro puts a pair of M5 straps every
  1.08 um across it, joined to its M4 pins and to the core's M6 straps.
* Every pin is on M3. With M3 and M5 pins mixed, the mirrored u_part1 at the
  top could hold only one of the two layers on track (212 M5 pins were off).

The flow's shared procedures also moved to a file of their own, so the whole
partition was built again from synthesis. The netlist and the three timing
views came out byte for byte as before. The whole sign-off then ran with
``--record``::

    PASS  ir           2 of 2 items passed, 291 s
    PASS  drc          3 of 3 items passed, 399 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================== ====================== ======================
figure               part_signoff_02        part_signoff_03
==================== ====================== ======================
drop VDD             1.18% at u_count1      0.45%
drop VSS             1.10% at u_count1      0.50%
setup slack, SS      +27.4 ps               +34.2 ps
hold slack, FF       +10.1 ps               +8.1 ps
wire length          95,085 um              98,723 um
cells after routing  16,519                 16,821
power                26.3 mW                26.3 mW
==================== ====================== ======================

The drop now peaks at a clock buffer beside ``u_count0``, not at the macro.
Drop and power rest on the macros' typical-only models and are estimates.
Hold at the fast corner has 8.1 ps to spare. Flat timing inside a block has
read a few ps worse than the block alone, so the flat run across the levels
is the check that counts for hold inside the partitions.
