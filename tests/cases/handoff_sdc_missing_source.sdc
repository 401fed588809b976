create_clock -name clk -period 1250 [get_ports clk]
source [file join [file dirname [info script]] scx_top_exceptions.sdc]
