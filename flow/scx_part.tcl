set top scx_part
set macros {fakeram_256x64 fakeregfile_64x64}
set counter_macro fakeregfile_64x64
set clock_period 1250

# FLOORPLAN
# The core was sized from the scan netlist at 53% utilization and an aspect
# of 1.16, and is frozen at that size since RTL freeze, so that the top's
# floorplan holds whatever the netlist gains.
set core_size {102.816 88.560}
set core_utilization 0.53
set core_aspect 1.16
set die_margin 2.16
set macro_halo 1.08
set macro_channel 1.08
set hold_buffers_per_input 5
set hold_strip_density 50

# PIN EDGES
set pins(north) {clk rst_n in_* cfg_* stat_* scan_*}
set pins(south) {m_axi_*}

# ROUTING AND GRID
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_layer M6

# SCAN
set scan_chains 4
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# CONSTRAINTS AND PLACEMENT
set flow_sdc constraints/scx_part_flow.sdc
set views_sdc constraints/scx_part_func.sdc
set place_density 0.60

# CLOCK TREE
# Sign-off holds the port registers to 5% of the period or 30 ps of the mean
# register arrival. The tree keeps to the tighter figure.
set port_skew_window 30

# ROUTING
# Global routing keeps this share of every layer's tracks for the detailed
# router, as the kit's own flow does.
set routing_adjustment 0.25
