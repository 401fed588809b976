top_flat_01: flat timing of the routed top before its ECO
=========================================================

.. note::

   This run annotated only one partition copy's parasitics, so its figures
   do not stand; top_flat_02 gives the cause and the corrected figures.

``tests/flat_timing.sh func`` links the routed top's netlist with the routed
partition's, reads the top's extraction and the partition's for each of the
four copies (``read_spef -path``), and times the top's functional SDC at SS
and FF with the partitions' macros under the 10% derate. It ran on the
routed top of top_route_01 before any ECO (setup -4.0 ps at SS in the flow's
own timing, where ``scan_en`` is left free). Every endpoint's worst path is
put in one class:

============ ================ =================================================
class        worst slack (ps) endpoint
============ ================ =================================================
setup, SS
top          +121.9           ``u_csr.counter[95]_reg/D``
partition    +258.1           ``u_part3/u_merge...u_word_gate.u_icg/ENA``
crossing     +237.8           ``u_part3/u_batch_fill.hold_data[29]_reg/SI``
write port   +212.7           ``u_part3/u_axi_write.u_next_gate.u_icg/ENA``
hold, FF
top          -58.7            ``u_xbar.g_channel[2].entry[250]_reg/SI`` from ``scan_in[2]``
partition    -23.2            ``u_part0/u_count1.u_macro/raddr_in[2]``
crossing     -67.7            ``partition_busy[1]_reg/D`` from ``u_part1/stat_busy_reg``
write port   +8.6             ``u_part0/u_axi_write.next_valid_reg/D``
============ ================ =================================================

The check failed on hold in three classes. Setup holds everywhere, the write
ports included, so the 150 ps that the write-port budget reserved for the
clock latency to the partitions is not needed at SS.

The hold misses were not in the flow's own timing of the same layout, which
times the partitions by their views and read hold at FF as +8.1 ps. Inside
``u_part0`` a counter macro's read address misses by 23.2 ps, where the
partition alone had +8.1 ps. The causes of the three misses have not been
traced. Two differences between the flat run and the flow's timing are
candidates: flat, the partition's tree is driven by the top's tree instead of
the partition SDC's ideal port driver, and the top's hold repair used the
partition's fast view in place of its netlist.

Shift mode (``tests/flat_timing.sh shift``) holds setup everywhere and misses
hold at FF by 43.6 ps inside the top (``s_axis_tvalid`` to
``u_ingress.used_slots[0]_reg/D``), 3.7 ps inside ``u_part0`` (a counter
macro's write enable) and the same 67.7 ps across the boundary.

With the planted fault, 440 ps of setup uncertainty on ``clk``
(``tests/cases/flat_timing_late_capture.sdc``), the func run fails on setup
in all four classes, down to -278.1 ps inside the top, where the run without
it has no setup miss. The check therefore sees the fault.

The read of the partition's parasitics warned 16 times that a port net of the
partition (``stat_retired`` and others) is not connected where the SPEF names
it. These misses are listed in ``signoff/pending``.
