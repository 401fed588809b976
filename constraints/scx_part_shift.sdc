# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
set scan_enable_loads {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend scan_enable_loads $pin }
}
# Shift holds the scan enable high, so every flop takes its scan input and
# every clock gate is open. The case is set on the pins that the enable
# reaches, not on the port, and leaves out the clock gates' test inputs,
# because OpenSTA passes no rising edge through a gate whose SE is held at 1
# and would leave every register behind it without a clock.
set_case_analysis 1 $scan_enable_loads

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input && name != clk"]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ALL PORTS
# The partition takes 40% of the shift period on every port, as in func. The
# scan enable is timed like the rest, since it reaches the clock gates.
set inputs [get_ports -filter "direction == input && name != clk"]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
