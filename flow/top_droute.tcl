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

# RESUME
# With DROUTE_RESUME set, the stage resumes from the database that a run of
# this script left with markers (5_4_route_failed.odb, written right after
# its first route), and goes straight to the marker repair below.
set resume [info exists ::env(DROUTE_RESUME)]
read_db $out/[expr {$resume ? "5_4_route_failed.odb" : "5_3_grt.odb"}]
restrict_cells
set_wire_estimates
set ::clock_tree_built 1
read_constraints constraints/scx_top_flow.sdc
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# FILL AND DETAILED ROUTE
if {!$resume} {
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# MARKERS
# The signal and clock nets in the router's last markers lose their wires
# and are routed again from their guides, twice at most. One M2 spacing
# marker between a clock net and VSS by a beat buffer macro stayed through
# 64 iterations of the first route (top_route_02).
proc marker_nets {} {
    global out block
    set fd [open $out/reports/route_drc.rpt]
    set markers [read $fd]
    close $fd
    set nets {}
    foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $markers] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $name $net }
        }
    }
    return $nets
}

if {$resume} {
    set fd [open $out/reports/route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $fd]]
    close $fd
} else {
    set violations [drt::detailed_route_num_drvs]
}
for {set pass 1} {$pass <= 2 && $violations} {incr pass} {
    set nets [marker_nets]
    if {![dict size $nets]} break
    # As in the ECO stage, the tree's trunk nets lose their double-spacing
    # rule first: a second route held their laid wires to it and stalled at
    # 1,064 M1 and M2 spacing markers (top_route_02).
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    puts "route: pass $pass reroutes [join [dict keys $nets] { }] for $violations markers"
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
}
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
