set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

proc instances_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    if {[llength $found] != $count} { error "expected $count $master_name, found [llength $found]" }
    return $found
}

# Cells between a set of nets and each macro pin that matches a pattern,
# counted forward from drivers to loads or backward from loads to drivers.
# Clock pins and nets of high fanout are not followed.
proc cell_distance {nets direction pin_pattern} {
    set distance {}
    set seen_insts {}
    set seen_nets {}
    foreach net $nets { dict set seen_nets $net 1 }
    set steps 0
    while {[llength $nets] && $steps < 64} {
        set next {}
        foreach net $nets {
            if {[llength [$net getITerms]] > 256} continue
            foreach iterm [$net getITerms] {
                set inward [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$inward || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && ![dict exists $distance $inst]} {
                        dict set distance $inst $steps
                    }
                    continue
                }
                if {[dict exists $seen_insts $inst]} continue
                dict set seen_insts $inst 1
                foreach other [$inst getITerms] {
                    set outward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {!$outward || [[$other getMTerm] getSigType] eq "CLOCK"} continue
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [dict exists $seen_nets $other_net]} continue
                    dict set seen_nets $other_net 1
                    lappend next $other_net
                }
            }
        }
        set nets $next
        incr steps
    }
    return $distance
}

proc port_nets {pattern} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    return $nets
}

proc nearest {distances candidates} {
    set best ""
    foreach inst $candidates {
        if {![dict exists $distances $inst]} continue
        if {$best eq "" || [dict get $distances $inst] < [dict get $distances $best]} { set best $inst }
    }
    if {$best eq ""} { error "no macro is reached" }
    return $best
}

proc place_at {inst x y orientation} {
    set x [expr {0.432 * floor($x / 0.432 + 1e-6)}]
    set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc size_of {inst} {
    global micron
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# STAGING MACROS
# The fill buffer is the one written from the stream input, the sorted buffer
# the one read toward the write port. Both west macros are mirrored so that
# their pins, on the left edge of the master, face the core.
set staging [instances_of fakeram_256x64 3]
set fill_buffer [nearest [cell_distance [port_nets in_data*] forward wd_in*] $staging]
set sorted_buffer [nearest [cell_distance [port_nets m_axi_wdata*] backward rd_out*] $staging]
if {$fill_buffer eq $sorted_buffer} { error "one macro is both fill and sorted buffer" }
set pass_buffer [lindex [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $staging $fill_buffer] $sorted_buffer] 0]
lassign [size_of $fill_buffer] staging_width staging_height

place_at $fill_buffer $core_x0 [expr {$core_y1 - $staging_height}] MY
place_at $pass_buffer $core_x0 $core_y0 MY
place_at $sorted_buffer [expr {$core_x1 - $staging_width}] $core_y0 R0
puts "macros: fill [$fill_buffer getName], pass [$pass_buffer getName], sorted [$sorted_buffer getName]"

# PINS
# The link, configuration, status, clock, reset and scan pins take the north
# edge from its west corner, the write port the east half of the south edge.
# Every pin is on M3. The top mirrors u_part1, and the M3 and M5 track grids
# (offsets 9 and 12 nm, pitches 36 and 48 nm) cannot both stay on track under
# the mirror, so the partition uses one vertical pin layer.
set die_width [expr {[[$block getDieArea] xMax] / double($micron)}]
set north_end [expr {0.45 * $die_width}]
set south_start [expr {0.5 * $die_width}]
set south_end [expr {$die_width - $die_margin}]
set north_pins {}
foreach port [get_ports $pins(north)] { lappend north_pins [get_full_name $port] }
set south_pins {}
foreach port [get_ports $pins(south)] { lappend south_pins [get_full_name $port] }
set_io_pin_constraint -pin_names $north_pins -region top:$die_margin-$north_end
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_start-$south_end
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# COUNTER MACROS
# A rough global placement with the counter macros free shows where their
# logic pulls them. Each is then put at the nearest spot on the grid, in
# either orientation, where its halo and hold strip clear every other macro's
# by a channel. The trial leaves no cell placed.
proc keepout {x y width height orientation strip} {
    global macro_halo
    set west [expr {$orientation eq "R0" ? $strip : 0}]
    set east [expr {$orientation eq "MY" ? $strip : 0}]
    return [list [expr {$x - $macro_halo - $west}] [expr {$y - $macro_halo}] \
        [expr {$x + $width + $macro_halo + $east}] [expr {$y + $height + $macro_halo}]]
}

set counters [instances_of fakeregfile_64x64 2]
global_placement -skip_io -overflow 0.4
set taken {}
foreach inst $staging {
    set box [$inst getBBox]
    lassign [size_of $inst] width height
    lappend taken [keepout [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        $width $height [$inst getOrient] [hold_strip [$inst getMaster]]]
}
foreach inst $counters {
    lassign [size_of $inst] width height
    set box [$inst getBBox]
    set want($inst) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron - $width / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron - $height / 2}]]
    $inst setPlacementStatus NONE
}
foreach inst $counters {
    lassign [size_of $inst] width height
    lassign $want($inst) want_x want_y
    set strip [hold_strip [$inst getMaster]]
    set best ""
    foreach orientation {R0 MY} {
        for {set x $core_x0} {$x + $width <= $core_x1} {set x [expr {$x + 0.432}]} {
            for {set y $core_y0} {$y + $height <= $core_y1} {set y [expr {$y + 2.16}]} {
                lassign [keepout $x $y $width $height $orientation $strip] x0 y0 x1 y1
                if {$x0 < $core_x0 - $macro_halo || $x1 > $core_x1 + $macro_halo} continue
                set free 1
                foreach other $taken {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$x0 < $ox1 + $macro_channel && $x1 > $ox0 - $macro_channel &&
                        $y0 < $oy1 + $macro_channel && $y1 > $oy0 - $macro_channel} { set free 0; break }
                }
                if {!$free} continue
                set cost [expr {hypot($x - $want_x, $y - $want_y)}]
                if {$best eq "" || $cost < [lindex $best 0] - 1e-6} { set best [list $cost $x $y $orientation] }
            }
        }
    }
    if {$best eq ""} { error "no room for [$inst getName]" }
    lassign $best - x y orientation
    place_at $inst $x $y $orientation
    set box [$inst getBBox]
    lappend taken [keepout [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        $width $height $orientation $strip]
    puts "macros: counter [$inst getName] wanted at [format %.1f $want_x] [format %.1f $want_y],\
        placed at [format %.3f [expr {[$box xMin] / double($micron)}]] [format %.3f [expr {[$box yMin] / double($micron)}]] $orientation"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}
