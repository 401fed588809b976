set design scx_part
source flow/$design.tcl
set report $::env(CHECK_REPORT)
set failures {}
proc fail {message} { lappend ::failures $message }

# TARGETS
set target(utilization) 0.53
set target(utilization_tolerance) 0.01
set target(core) {102.816 88.560}
set target(utilization_after_freeze) 0.55
set target(aspect) 1.16
set target(aspect_tolerance) 0.05
set target(top_layer) M6
set target(chains) 4
set target(hold_buffers) 5
set target(hold_reach) 3.24
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# FLOW SETTINGS
if {$core_utilization != $target(utilization)} { fail "settings: core utilization $core_utilization" }
if {abs($core_aspect - $target(aspect)) > 0.01} { fail "settings: core aspect $core_aspect" }
if {[lindex $signal_layers end] ne $target(top_layer)} { fail "settings: signal layers end on [lindex $signal_layers end]" }
if {$supply_layer ne $target(top_layer)} { fail "settings: supplies exposed on $supply_layer" }
if {$scan_chains != $target(chains)} { fail "settings: $scan_chains scan chains" }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::micron} }
set core [$block getCoreArea]
set die [$block getDieArea]

# SIZE
# The core is frozen at the size where the scan netlist and its macros filled
# 53% of it at RTL freeze. An RTL change after freeze may fill up to 55%, two
# points that the placement density of 60% still covers.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(SCAN_DB)
set scan_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$scan_area / $core_width / $core_height}]
if {abs($core_width - [lindex $target(core) 0]) > 1e-3 || abs($core_height - [lindex $target(core) 1]) > 1e-3} {
    fail "size: core [format %.3f $core_width] x [format %.3f $core_height] um, frozen at [join $target(core) { x }] um"
}
if {$utilization < $target(utilization) - $target(utilization_tolerance) || $utilization > $target(utilization_after_freeze)} {
    fail "size: the scan netlist fills [format %.1f [expr {100 * $utilization}]]% of the core"
}
if {abs($core_width / $core_height - $target(aspect)) > $target(aspect_tolerance)} {
    fail "size: core aspect [format %.3f [expr {$core_width / $core_height}]]"
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
if {[llength [lsort -unique $margins]] != 1 || [lindex $margins 0] <= 0} { fail "size: die margins $margins" }

# PINS
# The write port takes the east half of the south edge, every other pin the
# west half of the north edge, on no layer above the partition's top layer.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layer_order $layer] > [lsearch $layer_order $target(top_layer)]} { fail "pins: $name on $layer" }
            if {[string match m_axi_* $name]} {
                if {[$box yMin] != [$die yMin] || $x < ([$die xMin] + [$die xMax]) / 2} { fail "pins: $name is not on the east half of the south edge" }
            } elseif {[$box yMax] != [$die yMax] || $x > ([$die xMin] + [$die xMax]) / 2} {
                fail "pins: $name is not on the west half of the north edge"
            }
        }
    }
}

# MACROS
# Staging macros stand on the west or east core edge, and every macro's pins,
# on the left edge of its master, face into the core. No cell lies in a halo,
# and the cells within reach of the pins leave room for the hold buffers.
set hold_buffer [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { lappend cells $inst }
}
set halo [expr {round($macro_halo * $micron)}]
set rooms {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macros: $name is not fixed" }
    if {[$master getName] eq "fakeram_256x64"} {
        if {[$box xMin] - [$core xMin] < $micron} {
            if {$pins_west} { fail "macros: $name on the west edge faces the edge" }
        } elseif {[$core xMax] - [$box xMax] < $micron} {
            if {!$pins_west} { fail "macros: $name on the east edge faces the edge" }
        } else {
            fail "macros: $name is not on the west or east edge"
        }
    }
    set face [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$face < 10 * $micron} { fail "macros: pins of $name face the core edge [format %.1f [um $face]] um away" }

    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
    }
    set strip [expr {round($target(hold_reach) * $micron)}]
    set x0 [expr {$pins_west ? [$box xMin] - $halo - $strip : [$box xMax]}]
    set x1 [expr {$pins_west ? [$box xMin] : [$box xMax] + $halo + $strip}]
    set used 0.0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] <= [$box xMin] - $halo || [$cell_box xMin] >= [$box xMax] + $halo ||
            [$cell_box yMax] <= [$box yMin] - $halo || [$cell_box yMin] >= [$box yMax] + $halo} {
            if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
                set used [expr {$used + [um [$cell_box getDX]] * [um [$cell_box getDY]]}]
            }
            continue
        }
        fail "macros: [$cell getName] lies in the halo of $name"
    }
    set room [expr {[um [expr {$x1 - $x0}]] * [um [$box getDY]] - $used - [um $halo] * [um [$box getDY]]}]
    lappend rooms "$name [format %.1f $room]/[format %.1f [expr {$target(hold_buffers) * $inputs * $buffer_area}]]"
    if {$room < $target(hold_buffers) * $inputs * $buffer_area} {
        fail "macros: [format %.1f $room] um2 beside the pins of $name, [format %.1f [expr {$target(hold_buffers) * $inputs * $buffer_area}]] needed"
    }
}

# SUPPLY LAYERS
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > [lsearch $layer_order $target(top_layer)]} {
                fail "supplies: [$net getName] on [$layer getName]"
            }
        }
    }
}

# SCAN CHAINS
# Each chain runs from its scan input to its scan output through every flop's
# SI and QN, across buffers and inverters only, and within one clock domain.
proc loads_through_buffers {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set scan_flops 0
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} { incr scan_flops; continue }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && ![string match ICG* $master_name]} { fail "scan: [$inst getName] ($master_name) is not a scan flop" }
    }
}
set stitched {}
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} { fail "scan: no port scan_in\[$chain\]"; continue }
    set net [$bterm getNet]
    set length 0
    set roots {}
    while 1 {
        set next [loads_through_buffers $net]
        if {[llength $next] != 1} { fail "scan: chain $chain forks or stops after $length flops"; break }
        set next [lindex $next 0]
        if {[string match *dbBTerm $next]} {
            if {[$next getName] ne "scan_out\[$chain\]"} { fail "scan: chain $chain ends at [$next getName]" }
            break
        }
        set inst [$next getInst]
        if {[dict exists $stitched $inst]} { fail "scan: [$inst getName] is in two chains or a loop"; break }
        dict set stitched $inst $chain
        dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict size $roots] != 1} { fail "scan: chain $chain has clock domains [dict keys $roots]" }
    lappend lengths $length
}
if {[dict size $stitched] != $scan_flops} { fail "scan: [dict size $stitched] of $scan_flops flops are in a chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "scan: chain lengths $lengths" }

# REPORT
set fd [open $report w]
puts $fd "utilization_pct [format %.2f [expr {100 * $utilization}]]"
puts $fd "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $fd "die_um [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]]"
puts $fd "scan_chains [llength $lengths] lengths $lengths"
foreach room $rooms { puts $fd "hold_room_um2 $room" }
puts $fd "failures [llength $failures]"
foreach failure [lrange $failures 0 199] { puts $fd $failure }
close $fd
if {[llength $failures]} { error "[llength $failures] failures, the first: [lindex $failures 0]" }
puts "check_floorplan: pass"
