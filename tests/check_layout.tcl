# Run by openroad from the project's root on a level's final database.
# CHECK_LEVEL names the level, CHECK_REPORT the report, and CHECK_FAULT
# plants one fault first: "slvt" swaps cells to SLVT until a third are, and
# "clock_cell" puts a plain SLVT buffer on a clock net.
set level $::env(CHECK_LEVEL)
if {$level eq "scx_top"} {
    source flow/top_common.tcl
} else {
    set ::env(DESIGN) $level
    source flow/common.tcl
}
read_db $out/6_final.odb
foreach corner $corners { read_spef -corner $corner $out/6_final.spef }
set_wire_estimates
set ::clock_tree_built 1
read_constraints $flow_sdc
set block [ord::get_db_block]

# FAULTS
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
proc swap_to_slvt {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} { return 0 }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL"} { return 0 }
    if {[catch { $inst swapMaster $master }]} { return 0 }
    return 1
}
if {$fault eq "slvt"} {
    set logic [lmap inst [$block getInsts] { expr {[physical_only [$inst getMaster]] ? [continue] : $inst} }]
    set wanted [expr {int(ceil(0.34 * [llength $logic]))}]
    set swapped 0
    foreach inst $logic {
        if {$swapped >= $wanted} break
        incr swapped [swap_to_slvt $inst]
    }
    puts "fault: $swapped cells swapped to SLVT"
} elseif {$fault eq "clock_cell"} {
    set inst [lindex [clock_network_insts] 0]
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
    puts "fault: [$inst getName] on a clock net is now BUFx2_ASAP7_75t_SL"
} elseif {$fault ne ""} {
    error "unknown fault $fault"
}

# CELLS AND FLAVOURS
set cells 0
set slvt 0
set occupied 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set occupied [expr {$occupied + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[physical_only $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set failures [cell_rule_failures]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set fd [open $::env(CHECK_REPORT) w]
puts $fd "level $level"
puts $fd "cells $cells"
puts $fd "utilization_pct [format %.1f [expr {100.0 * $occupied / [$core dx] / [$core dy]}]]"
puts $fd "slvt_pct [format %.1f $slvt_pct] limit $slvt_share_limit"
puts $fd "cell_rule_failures [llength $failures]"
foreach failure [lrange $failures 0 9] { puts $fd "cell_rule $failure" }
close $fd

# CLOCK TREES
# Latency, skew and port register offsets at each corner, on the extracted
# layout, written beside the report.
set out_keep $out
set out [file dirname $::env(CHECK_REPORT)]
file mkdir $out/reports
set outside [report_clock_tree [file rootname [file tail $::env(CHECK_REPORT)]]]
set out $out_keep

set problems {}
if {$slvt_pct > $slvt_share_limit} { lappend problems "SLVT is [format %.1f $slvt_pct]% of cells, over $slvt_share_limit%" }
if {[llength $failures]} { lappend problems "[llength $failures] cells break the lists, the first: [lindex $failures 0]" }
if {[llength $problems]} {
    puts "check_layout: FAIL ($level[expr {$fault eq "" ? "" : ", $fault"}]) [join $problems {; }]"
    exit 1
}
puts "check_layout: PASS ($level) [format %.1f $slvt_pct]% SLVT, [llength $failures] cell list failures"
exit 0
