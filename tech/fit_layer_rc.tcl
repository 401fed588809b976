set work [expr {[info exists ::env(CORRELATE_DIR)] ? $::env(CORRELATE_DIR) : "$::env(BUILD_DIR)/correlate"}]
set fitted [expr {[info exists ::env(LAYER_RC_OUT)] ? $::env(LAYER_RC_OUT) : "$work/layer_rc.tcl"}]
set checked [expr {[info exists ::env(LAYER_RC_CHECK)] ? $::env(LAYER_RC_CHECK) : ""}]
set net_count 2000
set median_limit 10
set p95_limit 20

# LEVEL SESSIONS
# Each level is estimated in its own session with its own set-up. The
# session writes its longest nets, its kit values, the blocks that it places
# and the estimates asked for into its own folder.
if {[info exists ::env(LAYER_RC_LEVEL)]} {
    set level $::env(LAYER_RC_LEVEL)
    set ::env(DESIGN) $level
    source flow/[expr {[info exists ::env(COMMON)] ? $::env(COMMON) : "common"}].tcl
    if {$top ne $level} { error "the set-up is for $top, not $level" }
    set folder $work/$level
    file mkdir $folder
    foreach file [list $out/6_final.odb $out/6_final.spef] {
        if {![file exists $file]} { error "$file is missing" }
    }

    read_db $out/6_final.odb
    # The fit starts from the kit's values, not from the flow's fitted ones.
    set ::kit_wire_values 1
    set_wire_estimates
    set ::clock_tree_built 1
    read_constraints $flow_sdc
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # The top reads both corners, and the estimator then writes a file for
    # each. The slow corner's is kept under the plain name.
    proc estimate {mode spef} {
        estimate_parasitics -$mode -spef_file $spef
        set base [file rootname $spef]
        if {[file exists ${base}_slow.spef]} {
            file rename -force ${base}_slow.spef $spef
            file delete {*}[glob -nocomplain ${base}_fast.spef]
        }
        if {![file exists $spef]} { error "no estimate written to $spef" }
    }

    # LONGEST NETS
    suppress_message GRT 240
    grt::create_wl_report_file $folder/routed_lengths.csv 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { grt::report_net_wire_length $net 0 1 0 $folder/routed_lengths.csv }
    }
    set lengths {}
    set fd [open $folder/routed_lengths.csv]
    gets $fd
    while {[gets $fd line] >= 0} {
        if {![regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} { error "routed_lengths.csv: unparsed line: $line" }
        lappend lengths [list $name $length]
    }
    close $fd
    set longest [lrange [lsort -real -decreasing -index 1 $lengths] 0 [expr {$net_count - 1}]]
    if {[llength $longest] < $net_count} { error "only [llength $longest] routed signal nets, $net_count needed" }
    puts "longest nets: [lindex $longest 0 1] to [lindex $longest end 1] um"

    # DRIVERS AND SINKS
    # Pin capacitance is the slow corner's, and an output port carries its
    # load from the SDC. A block's pin counts as a macro pin.
    proc plain {name} { string map {\\ {}} $name }

    set fd [open $folder/nets.txt w]
    foreach entry $longest {
        set net [$block findNet [lindex $entry 0]]
        if {$net eq "NULL"} { error "net [lindex $entry 0] is not in the database" }
        set drivers {}
        set sinks {}
        foreach iterm [$net getITerms] {
            set node [plain [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend drivers $node
            } elseif {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lappend sinks $node [get_property [$pin liberty_port] capacitance]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers [plain [$bterm getName]]
            } else {
                lappend sinks [plain [$bterm getName]] [expr {1e15 * [sta::port_ext_pin_cap [get_ports [$bterm getName]] max]}]
            }
        }
        if {[llength $drivers] != 1 || ![llength $sinks]} { error "net [$net getName] has [llength $drivers] drivers and [expr {[llength $sinks] / 2}] sinks" }
        puts $fd [join [concat [list [plain [$net getName]] [lindex $entry 1] [lindex $drivers 0]] $sinks]]
    }
    close $fd

    # MACRO PINS
    set fd [open $folder/macros.txt w]
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        puts $fd "[plain [$inst getName]] [$master getName]"
        dict incr blocks [$master getName]
    }
    close $fd

    # KIT VALUES
    # The estimator holds them in SI units, ohm/m and F/m. The files give
    # kohm/um and fF/um. Cut resistance is held in ohm.
    set layers {}
    lassign $signal_layers low high
    for {set routing [[$tech findLayer $low] getRoutingLevel]} {$routing <= [[$tech findLayer $high] getRoutingLevel]} {incr routing} {
        lappend layers [[$tech findRoutingLayer $routing] getName]
    }
    set scene [sta::cmd_scene]
    set fd [open $folder/level.txt w]
    puts $fd "extracted $out/6_final.spef"
    dict for {master count} $blocks { puts $fd "block $master $count" }
    foreach layer $layers {
        set resistance($layer) [expr {1e-9 * [est::layer_resistance [$tech findLayer $layer] $scene]}]
        set capacitance($layer) [expr {1e9 * [est::layer_capacitance [$tech findLayer $layer] $scene]}]
        if {$resistance($layer) <= 0 || $capacitance($layer) <= 0} { error "$layer has no resistance or capacitance set" }
        puts $fd "layer $layer $resistance($layer) $capacitance($layer)"
    }
    puts $fd "signal [expr {1e-9 * [est::wire_signal_resistance $scene]}] [expr {1e9 * [est::wire_signal_capacitance $scene]}]"
    close $fd

    # CHECK OF A GIVEN FILE
    # The file is sourced over the kit's, as the flow would.
    if {$checked ne ""} {
        source $checked
        set_wire_rc -clock -layer M5
        estimate global_routing $folder/estimate_checked.spef
        exit 0
    }
    if {[info exists ::env(LAYER_RC_FITTED)]} {
        source $::env(LAYER_RC_FITTED)
        set_wire_rc -clock -layer M5
        estimate global_routing $folder/estimate_fitted.spef
        estimate placement $folder/estimate_fitted_placement.spef
        exit 0
    }

    # ESTIMATES WITH THE KIT VALUES
    estimate global_routing $folder/estimate_kit.spef
    estimate placement $folder/estimate_kit_placement.spef

    # One layer's resistance, then its capacitance, is doubled in each run,
    # which splits every estimated element into its layers.
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance [expr {2 * $resistance($layer)}] -capacitance $capacitance($layer)
        estimate global_routing $folder/estimate_r_$layer.spef
        set_layer_rc -layer $layer -resistance $resistance($layer) -capacitance [expr {2 * $capacitance($layer)}]
        estimate global_routing $folder/estimate_c_$layer.spef
        set_layer_rc -layer $layer -resistance $resistance($layer) -capacitance $capacitance($layer)
    }
    exit 0
}

# LEVELS
# LAYER_RC_LEVELS lists each level as design:set-up, the top first. Without
# it the check runs on DESIGN alone with the partition's set-up.
set levels [expr {[info exists ::env(LAYER_RC_LEVELS)] ? $::env(LAYER_RC_LEVELS) : "$::env(DESIGN):common"}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file mkdir $work
file delete $work/layer_rc.txt

proc run_levels {mode} {
    global levels work openroad
    foreach entry $levels {
        lassign [split $entry :] level common
        set ::env(LAYER_RC_LEVEL) $level
        set ::env(COMMON) $common
        set ::env(CORNERS) slow
        if {[catch { exec {*}$openroad -no_init -no_splash -exit [info script] > $work/$level.$mode.log 2>@1 } message]} {
            error "$level session failed, see $work/$level.$mode.log: $message"
        }
    }
    unset ::env(LAYER_RC_LEVEL)
}

proc level_arguments {} {
    global levels work
    set arguments {}
    foreach entry $levels {
        lappend arguments --level [lindex [split $entry :] 0] $work/[lindex [split $entry :] 0]
    }
    return $arguments
}

proc wire_delay {label spef args} {
    global work net_count
    set report [exec python3 tech/wire_delay.py {*}[level_arguments] --count $net_count \
                    --estimated $spef --label $label {*}$args 2>@ stderr]
    puts $report
    if {![regexp -line "^${label}_error_pct median (\\S+) p95 (\\S+)$" $report -> median p95]} {
        error "no $label error in the wire delay report"
    }
    set fd [open $work/layer_rc.txt a]
    puts $fd [string trim $report]
    close $fd
    return [list $median $p95 $report]
}

# The engine's figure comes first and decides. The once-counted and
# single-level figures follow as plain lines.
proc verdict {label median p95 report} {
    global median_limit p95_limit work
    set pass [expr {$median <= $median_limit && $p95 <= $p95_limit}]
    set lines [list "layer_rc [expr {$pass ? "PASS" : "FAIL"}] $label median $median% (at most $median_limit%) p95 $p95% (at most $p95_limit%)"]
    foreach {-> scope median p95} [regexp -all -inline -line {^\S+_error_pct@(\S+) median (\S+) p95 (\S+)$} $report] {
        lappend lines "layer_rc [regsub {_(alone|counted)$} $scope { \1}], global route median $median% p95 $p95%"
    }
    set fd [open $work/layer_rc.txt a]
    foreach line $lines {
        puts $line
        puts $fd $line
    }
    close $fd
    return $pass
}

# CHECK OF A GIVEN FILE
if {$checked ne ""} {
    if {![file exists $checked]} { error "$checked is missing" }
    run_levels checked
    lassign [wire_delay checked estimate_checked.spef] median p95 report
    exit [expr {[verdict "$checked, global route" $median $p95 $report] ? 0 : 1}]
}

# FIT
run_levels kit
lassign [wire_delay kit estimate_kit.spef --write $fitted --placement estimate_kit_placement.spef] kit_median kit_p95
puts "layer_rc kit values, global route median $kit_median% p95 $kit_p95%"

# ESTIMATES WITH THE FITTED VALUES
set ::env(LAYER_RC_FITTED) [file normalize $fitted]
run_levels fitted
unset ::env(LAYER_RC_FITTED)
lassign [wire_delay fitted_placement estimate_fitted_placement.spef] placement_median placement_p95
lassign [wire_delay fitted estimate_fitted.spef] median p95 report
exit [expr {[verdict "fitted values, global route" $median $p95 $report] ? 0 : 1}]
