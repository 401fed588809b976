# The partition's stages read flow/common.tcl, the top's flow/top_common.tcl.
source flow/[expr {[info exists ::env(COMMON)] ? $::env(COMMON) : {common}}].tcl
set round $::env(ECO_ROUND)
set top_level [expr {[info exists ::env(COMMON)] && $::env(COMMON) eq "top_common"}]
set eco_hold_margin [expr {$top_level ? $hold_margin(route) : $hold_margin(partition_route)}]
read_db $::env(ECO_DB)
restrict_cells
set_wire_estimates
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF) }

set block [ord::get_db_block]
set report [open $out/reports/eco.txt [expr {$round == 1 ? "w" : "a"}]]

# MISSES
# Extracted slack at every corner, setup and hold.
proc worst_slacks {} {
    set found {}
    foreach corner $::corners {
        foreach check {max min} name {setup hold} {
            lappend found ${name}_$corner [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $check]}]]
        }
    }
    return $found
}

# ELECTRICAL MISSES
# With ECO_REPAIR_DESIGN set, as the top's stage sets it, pins over their
# slew or capacitance limit count as misses too, and repair_design runs
# ahead of the timing repair. The partition's stage leaves it unset.
set repair_electrical [info exists ::env(ECO_REPAIR_DESIGN)]
proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# repair_design judges the wires by estimates, and on the routed top it left
# an output port buffer 6.4 ps over the slew limit of the extracted wires
# (top_eco_01). Each pin still over its limit gets its net's driver, a buffer
# or an inverter, one allowed size up.
proc upsize_slew_drivers {} {
    global dont_use hold_only
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set upsized {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "slew report names $name, which is neither a pin nor a port" }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} [get_property $inst ref_name] -> kind size fast flavour]} continue
        foreach bigger {3 4 5 6 8 10 11 12 13 16} {
            set name "${kind}x$bigger${fast}_$flavour"
            if {$bigger <= $size || $name in $dont_use || $name in $hold_only || [string match *_R $name]} continue
            set cell [get_lib_cells -quiet */$name]
            if {$cell eq ""} continue
            replace_cell $inst [lindex $cell 0]
            lappend upsized "[get_full_name $inst] $name"
            break
        }
    }
    return $upsized
}

set before [worst_slacks]
set misses [expr {$repair_electrical ? [electrical_misses] : 0}]
puts $report "round $round before [join $before { }][expr {$repair_electrical ? " electrical $misses" : ""}]"
# A round is clean when no setup slack is negative and no hold slack is under
# the level's hold margin.
proc slacks_of {found kind} {
    set values {}
    dict for {name value} $found { if {[string match ${kind}_* $name]} { lappend values $value } }
    return $values
}
if {[tcl::mathfunc::min {*}[slacks_of $before setup]] >= 0
    && [tcl::mathfunc::min {*}[slacks_of $before hold]] >= $eco_hold_margin && !$misses} {
    puts $report "round $round clean"
    close $report
    write_db $::env(ECO_OUT)
    file copy -force $::env(ECO_SPEF) $::env(ECO_OUT_SPEF)
    exit
}

# SNAPSHOT
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
with_blocks_as_cells { global_route -start_incremental }
if {$repair_electrical} {
    repair_design -slew_margin 5 -cap_margin 5 -max_utilization $max_utilization
    foreach entry [upsize_slew_drivers] { puts $report "round $round upsized $entry" }
}
repair_timing -setup -setup_margin $setup_margin(route) -max_utilization $max_utilization
with_hold_buffers { repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization }

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGED NETS
# Every net on a cell that is new, resized or moved loses its wires, and is
# routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_only [$inst getMaster]]} continue
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "round $round nets_rerouted [dict size $changed]"

# The wires already laid count as blockages, so the incremental route can
# end with a few edges of overflow, which the detailed router resolves. The
# overflow is reported rather than taken as an error.
set overflow [route_globally -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt]
puts $report "round $round overflow $overflow"

# CLOCK RULES
# The trunk nets of the tree carry the tree builder's double-spacing rule. A
# second detailed route holds their laid wires to it at every pin and rail,
# and stalls at hundreds of markers, so the rule is taken off first. Sign-off
# holds those nets to the LEF's spacing in any case.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# FILL AND ROUTE
# The router can stop on a pin without an access point (DRT-1231) on nets
# that the repair did not touch. Those nets lose their wires too, and the
# route runs again.
filler_placement $fill_cells
global_connect
check_placement

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc route_detailed {} {
    global out block report round
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch { detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set blocked {}
        foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set blocked [[$iterm getNet] getName] [$iterm getNet] }
        }
        if {$attempt > 2 || ![dict size $blocked]} { error $message }
        destroy_wires [dict values $blocked]
        puts $report "round $round route_retry $attempt nets [dict size $blocked]"
    }
    return [drt::detailed_route_num_drvs]
}

set violations [route_detailed]

# MARKERS
# The signal nets in the router's last markers lose their wires and are
# routed again from their guides, twice at most.
for {set pass 1} {$pass <= 2 && $violations} {incr pass} {
    puts $report "round $round markers $violations"
    set fd [open $out/reports/eco_drc.rpt]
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
    if {![dict size $nets]} break
    destroy_wires [dict values $nets]
    puts $report "round $round reroute_pass $pass nets [dict size $nets]"
    set violations [route_detailed]
}
global_connect
write_db $::env(ECO_OUT)

# REPORTS
extract_and_read $::env(ECO_OUT_SPEF)
set after [worst_slacks]
puts $report "round $round after [join $after { }][expr {$repair_electrical ? " electrical [electrical_misses]" : ""}]"
puts $report "round $round router_violations $violations"
close $report
source flow/report.tcl
report_stage eco_$round
report_clock_tree eco_$round
set failed [catch { check_stage_rules eco_$round } message]
if {$violations} { set failed 1; set message "the router left $violations violations" }
if {$failed} {
    file rename -force $::env(ECO_OUT) [file rootname $::env(ECO_OUT)]_failed.odb
    error $message
}
