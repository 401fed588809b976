source flow/top_common.tcl

# START CONDITION
# Detailed routing starts only from a global route without overflow whose
# setup slack is no worse than route_start_slack.
set route_start_slack -10
set fd [open $out/reports/grt.txt]
set grt_report [read $fd]
close $fd
regexp -line {^overflow (\S+)$} $grt_report -> overflow
regexp -line {^setup_slack_ps_slow (\S+)$} $grt_report -> grt_slack
if {$overflow != 0} { error "global route left an overflow of $overflow" }
if {$grt_slack < $route_start_slack} { error "setup slack at global route is $grt_slack ps, under $route_start_slack ps" }

read_db $out/5_3_grt.odb
restrict_cells
set_wire_estimates
set ::clock_tree_built 1
read_constraints constraints/scx_top_flow.sdc
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $out/reports/route_antennas.txt
write_db $out/5_4_route.odb

# REPORTS
# The database is written first, because extraction drops the router's
# patches.
extract_and_read $out/5_4_route.spef
source flow/top_report.tcl
report_stage route
report_slot route
report_clock_tree route
report_partition_clocks route
set fd [open $out/reports/route.txt a]
puts $fd "router_violations $violations"
close $fd

# A failed check keeps the database aside, so that make never takes it for
# a finished stage.
set failed [catch { check_stage_rules route } message]
if {$violations} { set failed 1; set message "the router left $violations violations" }
if {$failed} {
    file rename -force $out/5_4_route.odb $out/5_4_route_failed.odb
    error $message
}
