top_flat_02: flat timing with every copy's parasitics applied
=============================================================

Diagnosis of top_flat_01
------------------------
In top_flat_01 the partition's delay buffers on the clock path all read the
same delay (10.38 ps at FF), and each net's load was only its pins' (2.09 fF
on a BUFx16f). ``report_parasitic_annotation`` on that session printed::

    Found 78927 unannotated drivers.
    Found 704 partially unannotated drivers.

The session defined both corners and read each file with
``read_spef -corner``. This OpenSTA makes a new set of parasitics for the
corner at every such read and binds it in place of the one before, so only
the last file read (``u_part3``'s copy) was annotated at each corner; the top
and the other three copies were timed with pin loads only. top_flat_01's
figures, its hold misses of 23.2, 58.7 and 67.7 ps and the 200 ps that it
disagreed with sign-off on ``m2_axi_awready``, came from that.

Fix
---
``tests/flat_timing.tcl`` now runs one corner a session (setup at SS, hold
at FF), reads every file into that session's one set of parasitics, and
stops as unable to run when more than 1,000 drivers, or any driver in part,
lack parasitics. The run below leaves 243 drivers unannotated, all without a
wire: the 19 unread PWDATA inputs and unused read-data outputs of the
partitions' counter macros. With a partition extraction that holds no nets
(``tests/cases/flat_timing_no_parasitics.spef``) the check stops with
"parasitics not applied".

Figures
-------
On the same routed top before its ECO stage (top_route_01) and the signed-off
partition:

============ ================ =================================================
class        worst slack (ps) endpoint
============ ================ =================================================
func, setup at SS
top          +60.4            ``u_csr.counter[287]_reg/D``
partition    +258.1           ``u_part0/u_merge...u_word_gate.u_icg/ENA``
crossing     -18.9            ``u_part1/u_batch_fill.hold_data[14]_reg/SI`` from ``scan_in[9]``
write port   +29.8            ``u_part2/u_axi_write.u_next_gate.u_icg/ENA`` from ``m2_axi_awready``
func, hold at FF
top          +3.8             ``u_ingress.used_slots[0]_reg/D`` from ``s_axis_tvalid``
partition    +9.3             ``u_part2/u_batch_fill.batch_digit1[3]_reg/D``
crossing     +25.3            ``u_link0.g_stage[0].skid_valid_reg/D``
write port   -6.5             ``u_part3/u_axi_write.next_valid_reg/D`` from ``m3_axi_awready``
============ ================ =================================================

Shift mode passes: setup at SS has over 1 ns everywhere, and hold at FF is
+2.6 ps at worst (``m3_axi_awready`` to the same register). func misses
setup at one endpoint and hold at one.

Flat and view-based timing compared
-----------------------------------
For each input pin of the four copies, the worst flat hold slack through it
was set against sign-off's slack at that pin (top_signoff_01, func, FF, timed
through the partition's fast view). The views read hold better by about
14 ps where a top register drives the pin (the link inputs), by 18 to 24 ps
at the scan inputs and by 36 to 38 ps at the write-port inputs. Two causes
add up: the views are the partition's own timing alone, and a port's budget
counts from the mean clock arrival, which flat timing takes over all
registers and sign-off over the top's own, about 20 ps earlier at FF. The
scan input's setup miss of 18.9 ps is sign-off's pass for the same reason.

The top's flow SDC (``constraints/scx_top_flow.sdc``) therefore checks the
partitions' inputs with 40 ps more hold and 20 ps more setup uncertainty than
sign-off, at their clock pins, from placement on. Sign-off's own SDCs keep the
figures of the specification.
