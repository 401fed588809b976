source [file join [file dirname [info script]] scx_top_func.sdc]

# SCAN ENABLE
# The flow leaves the scan enable free, so that the shift paths through the
# flops and the clock gates are timed and repaired for hold. OpenSTA passes no
# clock edge through a clock gate whose test enable is held at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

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
