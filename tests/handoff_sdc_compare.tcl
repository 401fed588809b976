# Run by sta from the project's root. The environment names the level, the
# corner, the package's files and the SDC. With COMPARE_SIGNOFF set, the SDC
# is sign-off's own and is sourced with the tree built, as sign-off reads it.
set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set spef $::env(COMPARE_SPEF)
set sdc $::env(COMPARE_SDC)

# LAYOUT
source flow/handoff_sdc_libs.tcl
foreach view $::env(COMPARE_VIEWS) { read_liberty $view }
read_verilog $::env(COMPARE_NETLIST)
link_design $level
read_spef $spef

# CONSTRAINTS
if {[info exists ::env(COMPARE_SIGNOFF)]} {
    set ::clock_tree_built 1
    source $sdc
} else {
    read_sdc $sdc
}

# Once the sign-off procedures have asked for an arrival, the timer keeps each
# net's reduced model, so the SPEF is read again as sign-off does. Both
# sessions do it, so that they differ in the SDC alone.
read_spef $spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACKS
proc worst {side args} {
    set slacks [lmap path [find_timing_paths -path_delay $side {*}$args] { get_property $path slack }]
    if {![llength $slacks]} { return none }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

set inputs [all_inputs -no_clocks]
set line "handoff_sdc_compare:"
foreach {label side} {setup max hold min} {
    append line " $label [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
}
foreach {label side} {port_setup max port_hold min} {
    set from [worst $side -from $inputs]
    set to [worst $side -to [all_outputs]]
    set both [lsearch -all -inline -not [list $from $to] none]
    if {[llength $both]} { set both [format %.4f [tcl::mathfunc::min {*}$both]] } else { set both none }
    append line " $label $both"
}

# UNTIMED
# check_setup lists registers without a clock and endpoints without a check.
# A line of its report that is not understood stops the session.
sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -unconstrained_endpoints]
set setup_report [sta::redirect_string_end]
set counts [dict create unclocked 0 unconstrained 0]
set listed [dict create unclocked 0 unconstrained 0]
set kind ""
foreach report_line [split [string trimright $setup_report \n] \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (unclocked) register/latch pins?\.$} $report_line -> count kind]
        || [regexp {^Warning: There (?:is|are) (\d+) (unconstrained) endpoints?\.$} $report_line -> count kind]} {
        dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^  \S+$} $report_line]} {
        dict incr listed $kind
    } else {
        error "check_setup report not understood: '$report_line'"
    }
}
if {$listed ne $counts || $clean != ($listed eq {unclocked 0 unconstrained 0})} {
    error "check_setup report not understood: counts $counts, listed $listed, returned $clean"
}

# This OpenSTA takes a register as clocked when any edge of its clock reaches
# it. A clock gate whose SE or ENA is held at 1 passes only the falling edge,
# so every register is also asked for an arrival on its own active edge.
foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
    foreach pin [all_registers -${edge}_clock [all_clocks] -clock_pins] {
        set arrival [get_property $pin $property]
        if {$arrival eq "-INF"} {
            dict incr counts unclocked
        } elseif {![string is double -strict $arrival]} {
            error "clock arrival at [get_full_name $pin] not understood: '$arrival'"
        }
    }
}
append line " unclocked [dict get $counts unclocked] unconstrained [dict get $counts unconstrained]"
puts $line
