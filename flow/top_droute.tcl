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

# A marker that outlives the first route can sit at a pin that the router
# cannot leave past a grid column's via stack (an M3 spacing marker to VSS
# beside a scan enable pin stayed through 64 iterations and a reroute,
# release_1_3). Each cell of a marker net within 1 um of its marker is moved
# 0.6 um away from it, a column's width, and the fill, the changed nets'
# guides and their wires are laid again.
proc move_marker_cells {nets} {
    global out block micron fill_cells
    set fd [open $out/reports/route_drc.rpt]
    set markers [read $fd]
    close $fd
    set moves {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $markers] {
        set x [expr {($x0 + $x1) / 2 * $micron}]
        set y [expr {($y0 + $y1) / 2 * $micron}]
        foreach net [dict values $nets] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMin] > $x + $micron || [$box xMax] < $x - $micron || [$box yMin] > $y + $micron || [$box yMax] < $y - $micron} continue
                set step [expr {[$box xMin] + [$box xMax] > 2 * $x ? 0.6 : -0.6}]
                dict set moves [$inst getName] [list $inst $step]
            }
        }
    }
    if {![dict size $moves]} { return 0 }

    remove_fillers
    with_blocks_as_cells { global_route -start_incremental }
    set site [[lindex [$block getRows] 0] getSite]
    set pitch [$site getWidth]
    set changed {}
    dict for {name move} $moves {
        lassign $move inst step
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $pitch * round($step * $micron / $pitch)}] $y
        puts "route: moved $name by $step um"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
        }
    }
    detailed_placement
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_globally -end_incremental -allow_congestion -congestion_report_file $out/reports/route_congestion.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    return [dict size $moves]
}

# As in the ECO stage, a route after the moves can stop on a pin without an
# access point (DRT-1231) on a net that was not touched. That net loses its
# wires too, and the route runs again, twice at most.
proc route_again {} {
    global out block
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch { detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 } message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        set blocked {}
        foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set blocked [[$iterm getNet] getName] [$iterm getNet] }
        }
        if {$attempt > 2 || ![dict size $blocked]} { error $message }
        puts "route: attempt $attempt stopped on [join [dict keys $blocked] { }], routed again"
        foreach net [dict values $blocked] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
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
    move_marker_cells $nets
    route_again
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
