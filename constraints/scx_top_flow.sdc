source [file join [file dirname [info script]] scx_top_func.sdc]

# SCAN ENABLE
# The flow leaves the scan enable free, so that the shift paths through the
# flops and the clock gates are timed and repaired for hold. OpenSTA passes no
# clock edge through a clock gate whose test enable is held at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The tester moves the scan enable with both clocks stopped or at the shift
# period, so each domain catches it within a cycle of its own clock. The APB
# registers get their budget against pclk, and the enable's clk launch into
# them is cut, since the func and shift modes of sign-off never time it.
set_input_delay {*}$apb -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# FANOUT
# Repair builds a tree for every net above this fanout. Without it, slew
# repair strings the scan enable's buffers along one long wire.
set_max_fanout 24 [current_design]

# PARTITION INPUTS
# The partition's views read hold at its inputs 14 ps better than flat timing
# of the routed layouts where a top register drives them, and up to 38 ps
# better from a port, whose budget flat timing counts from the mean of all
# registers, the partitions' too; setup at its scan inputs read 19 ps better
# (flat timing, routed top before its ECO). The flow therefore checks the
# partitions' inputs with 40 ps more hold and 20 ps more setup uncertainty
# than sign-off, at their clock pins. Sign-off's own SDCs keep the plain
# figures.
set_clock_uncertainty -hold 48 [get_pins u_part*/clk]
set_clock_uncertainty -setup 60 [get_pins u_part*/clk]

# INPUT HOLD BUDGETS
# Flat timing counts the port budgets from the register nearest the mean of
# all registers, which the partitions' registers outnumber. On the build of
# release_1_0 that register's clock arrived 32.6 ps before the top's own
# reference at FF (321.4 ps at u_part2/m_axi_wdata[48]_reg against 354.0 ps
# at u_buffer.g_side[52].stored[4]_reg), and the stream and scan inputs, which
# reach the top's own registers, missed hold there by up to 17.0 ps. The tree
# stage now brings the partitions' registers to the top's register mean at
# SS (PARTITION CLOCK PINS in flow/top_cts.tcl), which left their mean about
# 13 ps before the top's at FF in a trial tree. The flow repaired those inputs
# for 20 ps more hold than sign-off asks (release_1_1). Since the tree stage
# buffers the long clock wires before it balances the partitions, global
# route reads the partitions' registers at FF 3 ps before to 31 ps after the
# top's register mean (top_cts_04), so flat timing's reference no longer
# comes before the top's, and the stream's data inputs keep sign-off's
# figure: the budget had cost them about 130 hold buffers (trial T8). The
# scan inputs keep it, since without their hold buffers a scan input's
# unbuffered wire into u_part3 missed setup at global route (T8). The
# write-port inputs reach the partitions and keep sign-off's figure.
set_input_delay {*}$core -min -20 $core_scan_inputs
