set report $::env(CHECK_REPORT)
set failures {}
proc fail {message} { lappend ::failures $message }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::micron} }
set die [$block getDieArea]

# WRITE PORT PINS
# Every write port pin stands on the south edge, and channels 0 to 3 follow
# from west to east: every pin of a channel lies east of every pin of the
# channel before it, so the chip's wires to two ports never cross.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^m(\d)_axi_} $name -> k]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {[$box yMin] != [$die yMin]} { fail "pins: $name is not on the south edge" }
            lappend pins_x($k) $x
            lappend pins_name($k) $name
        }
    }
}

set fd [open $report w]
for {set k 0} {$k < 4} {incr k} {
    if {![info exists pins_x($k)]} {
        fail "pins: write port $k has no pin"
        continue
    }
    set west($k) [tcl::mathfunc::min {*}$pins_x($k)]
    set east($k) [tcl::mathfunc::max {*}$pins_x($k)]
    puts $fd "write_port_$k pins [llength $pins_x($k)] x_um [format %.3f $west($k)] [format %.3f $east($k)]"
}
for {set k 1} {$k < 4} {incr k} {
    set before [expr {$k - 1}]
    if {![info exists west($k)] || ![info exists east($before)]} continue
    if {$west($k) <= $east($before)} {
        set count 0
        foreach x $pins_x($k) { if {$x <= $east($before)} { incr count } }
        fail "order: $count pins of write port $k lie west of write port $before's last pin at [format %.3f $east($before)] um, the first at [format %.3f $west($k)] um"
    }
}

# VERDICT
foreach message $failures { puts $fd "FAIL $message" }
if {[llength $failures]} {
    puts $fd "check_top_floorplan: FAIL ([llength $failures])"
} else {
    puts $fd "check_top_floorplan: PASS"
}
close $fd
if {[llength $failures]} { exit 1 }
