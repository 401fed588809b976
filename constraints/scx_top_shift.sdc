# CLOCKS
# Shift runs every clock at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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

# The beat buffer macros have only a typical view, so they take twice the
# derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input && name != clk && name != pclk"]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# CORE PORTS
# Every port keeps 2.5 ns of the shift period outside.
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast
    m*_axi_awready m*_axi_wready m*_axi_bvalid m*_axi_bresp[*]}]
set core_outputs [get_ports {s_axis_tready m*_axi_awvalid m*_axi_awaddr[*] m*_axi_wvalid m*_axi_wdata[*]
    m*_axi_wstrb[*] m*_axi_bready}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS
# The top's chain 3 holds the APB domain's flops, every other chain the core's.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 2500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# SCAN ENABLE
# The enable reaches the clock gates of both domains as data and is launched
# from clk only. Into the APB domain's gates it is then timed as a path from
# clk to pclk, both at 10 ns, which keeps the bound that sign-off asks of
# every path between the clocks.
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# APB PORTS
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[3]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[3]}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

source [file join [file dirname [info script]] scx_top_crossings.sdc]
