source flow/top_common.tcl
read_db $out/5_2_cts.odb
restrict_cells
set_wire_estimates
set ::clock_tree_built 1
read_constraints constraints/scx_top_flow.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $routing_adjustment

# GLOBAL ROUTE
pin_access
# Over scx_part the router counted M7 as full, and channel 2, whose only way
# is M7 over u_part1, went onto M2 to M5 there with 57,000 overflows. With the
# partition taken as a plain cell, it blocks M1 to M6 and leaves M7 to the top.
set overflow [with_blocks_as_cells { route_globally -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion.rpt }]
puts "global route: overflow $overflow"
estimate_parasitics -global_routing

# ELECTRICAL REPAIR
repair_design
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $out/reports/grt_congestion_repair.rpt]

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin(grt) -max_utilization $max_utilization
with_hold_buffers { repair_timing -hold -hold_margin $hold_margin(grt) -max_utilization $max_utilization }
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $out/reports/grt_congestion_timing.rpt]
check_placement

# ANTENNAS
# The kit's technology LEF states no antenna rule and the kit has no diode
# cell, so the check is run and its count reported.
check_antennas -report_file $out/reports/grt_antennas.txt

# SUPPLIES
global_connect

# REPORTS
estimate_parasitics -global_routing
source flow/top_report.tcl
report_stage grt
report_slot grt
report_clock_tree grt
report_partition_clocks grt
set fd [open $out/reports/grt.txt a]
puts $fd "overflow $overflow"
puts $fd "setup_margin_ps $setup_margin(grt)"
puts $fd "hold_margin_ps $hold_margin(grt)"
close $fd
check_stage_rules grt

write_db $out/5_3_grt.odb
