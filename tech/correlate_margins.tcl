set work [expr {[info exists ::env(CORRELATE_DIR)] ? $::env(CORRELATE_DIR) : "$::env(BUILD_DIR)/correlate"}]/margins_$::env(DESIGN)
set endpoint_count 500
array set p95_limit {cts 40 grt 25}
array set stage_db {routed 6_final.odb cts 5_2_cts.odb grt 5_3_grt.odb}

# STAGE SESSIONS
# Each stage is timed in its own session, at the slow corner alone. Slack is
# read without margin, with the clock tree propagated. COMMON names the
# set-up, the partition's by default.
if {[info exists ::env(CORRELATE_STAGE)]} {
    set stage $::env(CORRELATE_STAGE)

    # The top's set-up defines both corners whatever CORNERS says. Its corner
    # list and the views of any other corner are cut to CORNERS here, because
    # with both corners loaded the port budgets count from the register that
    # is nearest the mean at either corner, not at the slow one.
    rename define_corners define_set_up_corners
    rename read_liberty read_set_up_liberty
    proc define_corners {args} { define_set_up_corners {*}$::env(CORNERS) }
    proc read_liberty {args} {
        set index [lsearch -exact $args -corner]
        if {$index >= 0 && [lindex $args $index+1] ni $::env(CORNERS)} return
        read_set_up_liberty {*}$args
    }
    source flow/[expr {[info exists ::env(COMMON)] ? $::env(COMMON) : "common"}].tcl
    rename define_corners {}
    rename read_liberty {}
    rename define_set_up_corners define_corners
    rename read_set_up_liberty read_liberty
    if {$top ne $::env(DESIGN)} { error "the set-up is for $top, not $::env(DESIGN)" }
    if {[sta::scenes] ne "slow"} { error "the session holds the corners [sta::scenes], not slow alone" }
    foreach file [list $out/$stage_db($stage) $out/6_final.spef] {
        if {![file exists $file]} { error "$file is missing" }
    }
    read_db $out/$stage_db($stage)
    set_wire_estimates
    if {[info exists ::env(LAYER_RC)] && $stage ne "routed"} {
        source $::env(LAYER_RC)
        set_wire_rc -clock -layer M5
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set ::clock_tree_built 1
    read_constraints $flow_sdc
    switch $stage {
        routed { read_spef $out/6_final.spef }
        cts { estimate_parasitics -placement }
        grt { estimate_parasitics -global_routing }
    }

    # ENDPOINTS
    # The worst endpoints come from the routed session, and the other stages
    # read the slack of the same pins.
    set fd [open $work/$stage.txt w]
    puts $fd "worst_slack_ps [format %.2f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]"
    if {$stage eq "routed"} {
        set ends {}
        foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
            lappend ends [list [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
        }
        set ends [lrange [lsort -real -index 1 [lsort -unique -index 0 $ends]] 0 [expr {$endpoint_count - 1}]]
        set names [lmap entry $ends { lindex $entry 0 }]
    } else {
        set source [open $work/routed.txt]
        set names [lmap {name slack} [lrange [split [string trim [read $source]] " \n"] 2 end] { set name }]
        close $source
    }
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] != 1} { error "endpoint $name is not in $stage_db($stage)" }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} { error "endpoint $name has no slack at $stage" }
        puts $fd "$name $slack"
    }
    close $fd
    exit 0
}

# COMPARISON
proc read_slacks {stage} {
    global work
    set fd [open $work/$stage.txt]
    set lines [split [string trim [read $fd]] \n]
    close $fd
    set slacks {}
    foreach line [lrange $lines 1 end] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "$stage.txt: unparsed line: $line" }
        dict set slacks {*}$line
    }
    return [list [lindex $lines 0 1] $slacks]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    expr {[lindex $sorted $low] + ($position - $low) * ([lindex $sorted $high] - [lindex $sorted $low])}
}

file mkdir $work
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
foreach stage {routed cts grt} {
    set ::env(CORRELATE_STAGE) $stage
    set ::env(CORNERS) slow
    if {[catch { exec $openroad -no_init -no_splash -exit [info script] > $work/$stage.log 2>@1 } message]} {
        error "$stage session failed, see $work/$stage.log: $message"
    }
}
unset ::env(CORRELATE_STAGE)

lassign [read_slacks routed] routed_worst routed
if {[dict size $routed] != $endpoint_count} { error "[dict size $routed] routed endpoints, $endpoint_count needed" }
set fd [open $work/../margins_$::env(DESIGN).txt w]
set failed 0
puts $fd "routed worst_slack_ps $routed_worst endpoints [dict size $routed] slack_range_ps [format %.1f [tcl::mathfunc::min {*}[dict values $routed]]] [format %.1f [tcl::mathfunc::max {*}[dict values $routed]]]"
foreach stage {cts grt} {
    lassign [read_slacks $stage] worst slacks
    if {[lsort [dict keys $slacks]] ne [lsort [dict keys $routed]]} { error "$stage.txt does not hold the routed endpoints" }
    set offsets [lmap {name slack} $slacks { expr {$slack - [dict get $routed $name]} }]
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set p95 [percentile [lmap offset $offsets { expr {abs($offset)} }] 0.95]
    set pass [expr {$p95 <= $p95_limit($stage)}]
    if {!$pass} { set failed 1 }
    puts $fd "$stage worst_slack_ps $worst mean_offset_ps [format %.1f $mean] p95_abs_difference_ps [format %.1f $p95] margin_ps [format %.1f [expr {max($mean, 0)}]]"
    puts "margins [expr {$pass ? "PASS" : "FAIL"}] $::env(DESIGN) $stage p95 [format %.1f $p95] ps (at most $p95_limit($stage) ps), mean offset [format %+.1f $mean] ps, margin [format %.1f [expr {max($mean, 0)}]] ps"
}
close $fd
exit $failed
