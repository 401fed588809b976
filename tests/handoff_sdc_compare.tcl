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
puts $line
