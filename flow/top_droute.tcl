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
# this script left with markers (5_4_route_failed.odb). It routes that
# database once more, so that the markers it repairs below are the ones in
# the database, whatever report lies in the build folder.
set resume [info exists ::env(DROUTE_RESUME)]
read_db $out/[expr {$resume ? "5_4_route_failed.odb" : "5_3_grt.odb"}]
restrict_cells
set_wire_estimates
set ::clock_tree_built 1
read_constraints constraints/scx_top_flow.sdc
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set moved_cells 0

# ROUTE WITH RETRIES
# A route of a database that already holds wires can stop on a pin without
# an access point (DRT-1231), on nets that nothing touched: a resumed route
# of release_1_3 stopped so at u_link3.g_stage[0].output_data[47]_reg/SE.
# Those nets lose their wires too, and the route runs again, twice at most.
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc route_detailed {} {
    global out block
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch { detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set blocked {}
        foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set blocked [[$iterm getNet] getName] [$iterm getNet] }
        }
        if {$attempt > 2 || ![dict size $blocked]} { error $message }
        puts "route: retry $attempt reroutes [join [dict keys $blocked] { }] for pins without access"
        destroy_wires [dict values $blocked]
    }
    return [drt::detailed_route_num_drvs]
}

# FILL AND DETAILED ROUTE
if {!$resume} {
    filler_placement $fill_cells
    global_connect
    check_placement
}
set violations [route_detailed]

# MARKERS
# Each of the router's last markers names its nets and its box. A marker
# that survives 64 iterations sits where the fixed shapes leave a pin no
# legal way out: in release_1_3 one M3 spacing marker between scan enable
# net392 and VSS stayed through 64 iterations and two routes of net392
# alone. It lay where the VSS column's via stack meets the row rail, over
# the SE pin of u_link2.g_stage[0].skid_data[38]_reg, and net392's driver,
# fanout392/Y, lies under the same column. Inside a column every rail
# carries a via stack up to M7, so a pin there has no M3 track out, and a
# driver there pulls all its sinks' wires through the column: resumed, the
# same stage left four markers by fanout403, whose output also lies under a
# VSS column, and moving the sinks beside the markers changed none of them.
# So each cell with a pin of a marker's net under a column, at the marker
# or, for the net's driver, within 3 um of it, moves to the nearest free
# sites at which that pin keeps 0.2 um clear of every M7 column, and the nets of the markers and of the moved cells
# lose their wires and are routed again, twice at most.
proc markers {} {
    global out
    set fd [open $out/reports/route_drc.rpt]
    set text [read $fd]
    close $fd
    set found {}
    foreach {- sources x0 y0 x1 y1} [regexp -all -inline -line \
            {^\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer \S+$} $text] {
        lappend found [list [regexp -all -inline {\S+} $sources] [list $x0 $y0 $x1 $y1]]
    }
    if {[llength $found] != [regexp -all -line {^violation type:} $text]} {
        error "route_drc.rpt holds a marker without sources or box"
    }
    return $found
}

# A cell may move when it is a placed standard cell with logic.
proc movable {inst} {
    set master [$inst getMaster]
    expr {![physical_only $master] && [$inst getPlacementStatus] eq "PLACED"}
}

# Returns {nets cells}: the signal and clock nets that the markers name, and
# for each cell to move its pin that lies under a column, within 0.3 um of
# a marker or, for the net's driver, within 3 um.
proc under_column {box} {
    global micron column_width
    set clear [expr {round((0.2 + $column_width / 2) * $micron)}]
    foreach c [column_centres] {
        if {[$box xMax] > $c - $clear && [$box xMin] < $c + $clear} { return 1 }
    }
    return 0
}

proc marker_sources {} {
    global block micron
    set nets {}
    set cells {}
    set reach [expr {round(0.3 * $micron)}]
    set far [expr {round(3.0 * $micron)}]
    foreach marker [markers] {
        lassign $marker sources box
        lassign [lmap v $box { expr {round($v * $micron)} }] x0 y0 x1 y1
        foreach source $sources {
            if {![regexp {^(net|inst):(.+)$} $source -> kind name]} continue
            if {$kind eq "inst"} {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [movable $inst] && ![dict exists $cells [$inst getName]]} {
                    dict set cells [$inst getName] [list $inst NULL]
                }
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set nets $name $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![movable $inst]} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] + $far < $x0 || [$pin xMin] - $far > $x1
                    || [$pin yMax] + $far < $y0 || [$pin yMin] - $far > $y1} continue
                set near [expr {!([$pin xMax] + $reach < $x0 || [$pin xMin] - $reach > $x1
                    || [$pin yMax] + $reach < $y0 || [$pin yMin] - $reach > $y1)}]
                if {!($near || [$iterm isOutputSignal]) || ![under_column $pin]} continue
                dict set cells [$inst getName] [list $inst $iterm]
            }
        }
    }
    return [list $nets $cells]
}

# Centres of the M7 columns, VDD and VSS alternating every half pitch.
proc column_centres {} {
    global block micron column_first column_pitch
    set die [$block getDieArea]
    set centres {}
    for {set x [expr {round($column_first * $micron)}]} {$x < [$die xMax]} {incr x [expr {round($column_pitch / 2 * $micron)}]} {
        lappend centres $x
    }
    return $centres
}

# Moves inst to the free sites nearest to it, in its own row or up to four
# rows away, at which the pin's box keeps 0.2 um clear of every column, and
# returns the distance moved in microns.
proc move_off_columns {inst iterm} {
    global block micron column_width
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set clear [expr {round((0.2 + $column_width / 2) * $micron)}]
    if {$iterm ne "NULL"} {
        set pin [$iterm getBBox]
        set pin_x0 [expr {[$pin xMin] - [$box xMin]}]
        set pin_x1 [expr {[$pin xMax] - [$box xMin]}]
    }
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    set window [expr {round(12 * $micron)}]
    set wx0 [expr {[$box xMin] - $window}]
    set wx1 [expr {[$box xMax] + $window}]
    set wy0 [expr {[$box yMin] - 4 * $height}]
    set wy1 [expr {[$box yMax] + 4 * $height}]

    # Everything else that takes sites in the window, halos included.
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set b [$other getBBox]
        set bx0 [$b xMin]; set by0 [$b yMin]; set bx1 [$b xMax]; set by1 [$b yMax]
        set halo [$other getHalo]
        if {$halo ne "NULL"} {
            set bx0 [expr {$bx0 - [$halo xMin]}]; set by0 [expr {$by0 - [$halo yMin]}]
            set bx1 [expr {$bx1 + [$halo xMax]}]; set by1 [expr {$by1 + [$halo yMax]}]
        }
        if {$bx1 <= $wx0 || $bx0 >= $wx1 || $by1 <= $wy0 || $by0 >= $wy1} continue
        lappend taken [list $bx0 $by0 $bx1 $by1]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set b [$blockage getBBox]
        if {[$b xMax] <= $wx0 || [$b xMin] >= $wx1 || [$b yMax] <= $wy0 || [$b yMin] >= $wy1} continue
        lappend taken [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set centres [lmap c [column_centres] { if {$c < $wx0 - $clear || $c > $wx1 + $clear} continue; set c }]

    set best {}
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r yMin] < $wy0 || [$r yMax] > $wy1 || [$r yMax] - [$r yMin] != $height} continue
        set step [$row getSpacing]
        set y [$r yMin]
        set dy [expr {abs($y - [$box yMin])}]
        set first [expr {max([$r xMin], $wx0)}]
        set first [expr {[$r xMin] + (($first - [$r xMin] + $step - 1) / $step) * $step}]
        for {set x $first} {$x + $width <= min([$r xMax], $wx1)} {incr x $step} {
            set cost [expr {abs($x - [$box xMin]) + 2 * $dy}]
            if {$cost == 0 || ($best ne "" && $cost >= [lindex $best 0])} continue
            if {$iterm ne "NULL"} {
                set ok 1
                foreach c $centres {
                    if {$x + $pin_x1 > $c - $clear && $x + $pin_x0 < $c + $clear} { set ok 0; break }
                }
                if {!$ok} continue
            }
            set free 1
            foreach t $taken {
                lassign $t tx0 ty0 tx1 ty1
                if {$tx1 > $x && $tx0 < $x + $width && $ty1 > $y && $ty0 < $y + $height} { set free 0; break }
            }
            if {!$free} continue
            set best [list $cost $x $y [$row getOrient]]
        }
    }
    if {$best eq ""} { error "no free sites clear of the columns near [$inst getName]" }
    lassign $best cost x y orient
    if {$flipped} { set orient [dict get {R0 MY MX R180} $orient] }
    set from [list [$box xMin] [$box yMin]]
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    set moved [expr {hypot($x - [lindex $from 0], $y - [lindex $from 1]) / $micron}]
    puts [format "route: moves %s from (%.3f, %.3f) to (%.3f, %.3f) %s" [$inst getName] \
        [expr {[lindex $from 0] / double($micron)}] [expr {[lindex $from 1] / double($micron)}] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient]
    return $moved
}

for {set pass 1} {$pass <= 2 && $violations} {incr pass} {
    lassign [marker_sources] nets cells
    if {![dict size $nets] && ![dict size $cells]} break
    # More than a handful of cells means a crowded area, not pins on via
    # stacks: those markers get their nets routed again, and no cell moves.
    if {[dict size $cells] > 10} { set cells {} }
    puts "route: pass $pass for $violations markers reroutes [join [dict keys $nets] { }] and moves [dict size $cells] cells"
    # As in the ECO stage, the tree's trunk nets lose their double-spacing
    # rule first: a second route held their laid wires to it and stalled at
    # 1,064 M1 and M2 spacing markers (top_route_02).
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    remove_fillers
    with_blocks_as_cells { global_route -start_incremental }
    dict for {name entry} $cells {
        lassign $entry inst iterm
        move_off_columns $inst $iterm
        incr moved_cells
        foreach other [$inst getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    destroy_wires [dict values $nets]
    route_globally -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    check_placement
    set violations [route_detailed]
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
puts $fd "router_moved_cells $moved_cells"
close $fd

# A failed check keeps the database aside, so that make never takes it for
# a finished stage.
set failed [catch { check_stage_rules route } message]
if {$violations} { set failed 1; set message "the router left $violations violations" }
if {$failed} {
    file rename -force $out/5_4_route.odb $out/5_4_route_failed.odb
    error $message
}
