source flow/top_common.tcl
read_db $out/2_scan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {dbu} { return [expr {$dbu / double($::micron)}] }

proc snap {value grid} { return [expr {$grid * floor($value / $grid + 1e-9)}] }

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# OUTLINE
# Two rows of partitions with 4 um edge margins and a 10 um channel between
# them set the height. The box is 1.8 times as wide as it is tall, and its
# north-east corner belongs to the CXL transaction layer.
set part_master [[ord::get_db] findMaster scx_part]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set margin 4.0
set channel 10.0
set die_height [expr {2 * $part_height + 2 * $margin + $channel}]
set die_width [snap [expr {1.8 * $die_height}] 0.054]
set notch_x [snap [expr {0.65 * $die_width}] 0.054]
set notch_y [snap [expr {0.55 * $die_height}] 0.001]
if {2 * $part_width + 2 * $margin + $channel > $notch_x} {
    error "two partition columns ([expr {2 * $part_width + 18}] um) do not fit west of the notch at $notch_x um"
}

# The rows keep two rows clear of the edges, so that the outermost rails
# are whole and take their vias.
proc l_shape {inset} {
    global die_width die_height notch_x notch_y
    set x0 $inset
    set y0 $inset
    set x1 [expr {$die_width - $inset}]
    set y1 [expr {$die_height - $inset}]
    set xn [expr {$notch_x - $inset}]
    set yn [expr {$notch_y - $inset}]
    return [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
}
initialize_floorplan -site $site -die_area [l_shape 0] -core_area [l_shape 0.54]
source $tracks_script

# The notch takes no cell, wire or grid of this block.
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $notch { expr {round($value * $micron)} }]
}

# PARTITIONS
# u_part0 to u_part3 serve channels 0 to 3. u_part1 is mirrored, so that its
# write port, on the east half of the partition's south edge, comes out under
# its west half and channel 2 can come straight down over its east half.
proc place_block {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $inst
}

# A mirrored copy cannot have its M3 and its M5 pins on the tracks at once,
# because the two grids' offsets (9 and 12 nm) move by twice themselves under
# the mirror. place_macro then refuses it, so the mirrored partition is put
# with its M3 pins, the larger share, on the tracks.
proc place_mirrored {name x y} {
    global micron
    set inst [[ord::get_db_block] findInst $name]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    foreach iterm [$inst getITerms] {
        set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[[$geometry getTechLayer] getName] ne "M3"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set error [expr {($centre - 9) % 36}]
        set shift [expr {$error > 18 ? 36 - $error : -$error}]
        break
    }
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list [expr {$x + double($shift) / $micron}] $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    return $inst
}

proc off_track {name layer offset pitch} {
    global micron
    set count 0
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {$geometry eq "" || [[$geometry getTechLayer] getName] ne $layer} continue
        set box [$iterm getBBox]
        if {(([$box xMin] + [$box xMax]) / 2 - round($offset * $micron)) % round($pitch * $micron)} { incr count }
    }
    return $count
}

if {[llength [instances_of scx_part]] != 4} { error "expected four partitions" }
set column1 [expr {$margin + $part_width + $channel}]
set column2 [expr {$column1 + $part_width + $channel}]
set row1 [expr {$margin + $part_height + $channel}]
place_block u_part0 $margin $margin R0
place_mirrored u_part1 $column1 $margin
place_block u_part2 $column1 $row1 R0
place_block u_part3 $column2 $margin R0

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_of u_part0] - - part0_east part0_north
lassign [box_of u_part1] part1_west - part1_east part1_north
lassign [box_of u_part2] part2_west part2_south part2_east part2_north
lassign [box_of u_part3] part3_west - - -
set channels [list [expr {$part1_west - $part0_east}] [expr {$part3_west - $part1_east}] \
    [expr {$part2_south - $part1_north}]]
foreach width $channels {
    if {$width > 12.0} { error "a channel between partitions is [format %.3f $width] um wide" }
}
if {$part2_east > $notch_x} { error "u_part2 reaches into the notch" }

# BEAT BUFFER MACROS
# The NW slot holds the top's own logic. The four macros stand in two
# columns of two against its west edge, mirrored so that their pins, on the
# master's west edge, face east into the slot on M4 tracks. Turned macros
# left their pins without an access point for the router. Each lane's stream
# pins enter level with its macro, and the data runs east from there to the
# crossbar in the slot's south-east corner. Lanes 0 and 1, the oldest, are
# lowest, nearest the crossbar, and the even lanes take the east column.
set lane_macros {}
foreach inst [instances_of $buffer_macro] {
    if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} { error "[$inst getName] names no lane" }
    lappend lane_macros [list $lane $inst]
}
set lane_macros [lmap entry [lsort -integer -index 0 $lane_macros] { lindex $entry 1 }]
if {[llength $lane_macros] != 4} { error "expected four $buffer_macro" }
set macro_width [um [[[lindex $lane_macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $lane_macros 0] getMaster] getHeight]]
set edge_channel 6.0
set lane_channel 12.0
set column_channel 16.0
set stack_top [expr {$die_height - 1.0}]
set stack_bottom [expr {$stack_top - 2 * $macro_height - $lane_channel}]
for {set lane 0} {$lane < 4} {incr lane} {
    set inst [lindex $lane_macros $lane]
    set column [expr {1 - $lane % 2}]
    set row [expr {$lane / 2}]
    set x [snap [expr {$edge_channel + $column * ($macro_width + $column_channel)}] 0.054]
    set y [expr {0.048 * round(($stack_bottom + $row * ($macro_height + $lane_channel)) / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set pin_box [[$inst findITerm wclk] getBBox]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {abs(fmod($pin_y - 0.012, 0.048)) > 1e-6 && abs(fmod($pin_y - 0.012, 0.048) - 0.048) > 1e-6} {
        error "[$inst getName] pins are off the M4 tracks ($pin_y um)"
    }
    lassign [box_of [$inst getName]] x0 y0 x1 y1
    if {abs($x1 - [um [$pin_box xMax]]) > 1e-6} { error "[$inst getName] pins do not face east" }
    set lane_pins($lane) [expr {$y0 + ($lane % 2 ? 0.25 : 0.75) * $macro_height}]

    # Hold buffers for the macro inputs go next to the pins, so placement
    # leaves half of a strip there free.
    create_blockage -region [list $x1 $y0 [expr {$x1 + 4.0}] $y1] -max_density 50
}

# ROWS AND TAPS
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# WEST PINS
# Stream, APB, clock, reset and test pins take M4 on the west edge, two
# tracks apart. Each stream lane sits level with its macro's channel. A pin
# reaches 48 nm into the die: the rule deck wants M4 at least 44 nm wide
# along the track, and 24 nm squares broke it where the router left a pin
# by a via (top_signoff_01).
set pin_step 0.096
proc place_column {ports centre layer} {
    global pin_step
    set y [expr {$centre - ([llength $ports] - 1) * $pin_step / 2}]
    foreach port $ports {
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        place_pin -pin_name $port -layer $layer -location [list 0.024 $y] -pin_size {0.048 0.024} -force_to_die_boundary
        set y [expr {$y + $pin_step}]
    }
}

proc bus {name msb lsb} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

for {set lane 0} {$lane < 4} {incr lane} {
    set ports [concat [bus s_axis_tdata [expr {64 * $lane + 63}] [expr {64 * $lane}]] \
        [bus s_axis_tkeep [expr {8 * $lane + 7}] [expr {8 * $lane}]]]
    if {$lane == 0} { lappend ports s_axis_tvalid s_axis_tready s_axis_tlast }
    place_column $ports $lane_pins($lane) M4
}

set apb_ports [concat pclk presetn [bus paddr 11 0] psel penable pwrite [bus pwdata 31 0] [bus prdata 31 0] \
    pready pslverr irq]
place_column $apb_ports [expr {($row1 + $stack_bottom) / 2}] M4

set core_ports {clk rst_n}
place_column $core_ports [expr {$part0_north + $channel / 2}] M4

set test_ports [concat scan_en [bus scan_in 19 0] [bus scan_out 19 0]]
place_column $test_ports [expr {$part0_north - 8.0}] M4

# SOUTH PINS
# Each write port pin stands under its partition's pin. Channels 0, 1 and 3
# come straight down on the layer of the partition's pin, M3 or M5. Channel 2
# runs over u_part1 on M7, the only layer that the partition leaves free, and
# takes two of every three M7 tracks clear of the grid's columns, so that the
# router keeps a third in hand. Its pins keep the partition pins' order and
# are centred under them as far as the channels' order allows. The span is
# wider than the east half of u_part1, so it starts just east of channel 1's
# last pin and may reach past u_part1 toward channel 3.
proc partition_pin {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "scx_part"} continue
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        return [list [$iterm getInst] [um [expr {([$box xMin] + [$box xMax]) / 2}]] $layer]
    }
    error "$port reaches no partition"
}

proc column_clear {x} {
    global column_width column_pitch column_first
    set clearance [expr {$column_width / 2 + 0.032 + 0.016}]
    set half [expr {$column_pitch / 2}]
    set phase [expr {fmod($x - $column_first, $half)}]
    if {$phase < 0} { set phase [expr {$phase + $half}] }
    return [expr {$phase >= $clearance && $half - $phase >= $clearance}]
}

# Vertical tracks: offset, pitch and pin width.
array set track {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}

foreach bterm [$block getBTerms] {
    if {[regexp {^m(\d)_axi_} [$bterm getName] -> k]} { lappend write_ports($k) [$bterm getName] }
}
set channel_gap 1.0
set channel2_pitch 1.5           ;# free M7 tracks a pin
foreach k {0 1 3 2} {
    set ranked {}
    foreach port $write_ports($k) {
        lassign [partition_pin $port] inst x layer
        if {[$inst getName] ne "u_part$k"} { error "$port reaches [$inst getName]" }
        if {$k == 2} { set layer M7 }
        lappend ranked [list $x $port $layer]
    }
    set ranked [lsort -real -index 0 $ranked]
    set span($k) [list [lindex $ranked 0 0] [lindex $ranked end 0]]
    set placed_at {}

    if {$k == 2} {
        set west [expr {[lindex $span(1) 3] + $channel_gap}]
        set east [expr {[lindex $span(3) 2] - $channel_gap}]
        set free_tracks {}
        lassign $track(M7) offset pitch
        for {set at [expr {$offset + $pitch * ceil(($west - $offset) / $pitch)}]} {$at < $east} {set at [expr {$at + $pitch}]} {
            if {[column_clear $at]} { lappend free_tracks $at }
        }
        set slots [expr {int(ceil($channel2_pitch * [llength $ranked]))}]
        if {$slots > [llength $free_tracks]} { error "channels 1 and 3 leave [llength $free_tracks] free M7 tracks, channel 2 needs $slots" }
        set centre [expr {([lindex $ranked 0 0] + [lindex $ranked end 0]) / 2}]
        set first 0
        while {$first + $slots < [llength $free_tracks] && [lindex $free_tracks [expr {$first + $slots / 2}]] < $centre} { incr first }
        set index 0
        foreach entry $ranked {
            lassign $entry x port layer
            set at [lindex $free_tracks [expr {$first + int(floor($index * $channel2_pitch + 1e-9))}]]
            place_pin -pin_name $port -layer M7 -location [list $at 0.016] -pin_size {0.032 0.032} -force_to_die_boundary
            lappend placed_at $at
            incr index
        }
    } else {
        array unset last
        foreach entry $ranked {
            lassign $entry x port layer
            lassign $track($layer) offset pitch width
            set at [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
            if {[info exists last($layer)]} { set at [expr {max($at, $last($layer) + $pitch)}] }
            place_pin -pin_name $port -layer $layer -location [list $at [expr {$width / 2}]] \
                -pin_size [list $width $width] -force_to_die_boundary
            set last($layer) $at
            lappend placed_at $at
        }
    }
    lappend span($k) [tcl::mathfunc::min {*}$placed_at] [tcl::mathfunc::max {*}$placed_at]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "[llength $unplaced] ports have no pin, the first [lindex $unplaced 0]" }

# REPORT
set fd [open $out/reports/floorplan.txt w]
puts $fd "partition_um [format %.3f $part_width] [format %.3f $part_height]"
puts $fd "die_box_um [format %.3f $die_width] [format %.3f $die_height]"
puts $fd "notch_from_um [format %.3f $notch_x] [format %.3f $notch_y]"
puts $fd "die_area_um2 [format %.1f [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]"
puts $fd "channels_um [lmap width $channels { format %.3f $width }]"
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    puts $fd "$name [lmap value [box_of $name] { format %.3f $value }] [$inst getOrient]\
        pins_off_track M3 [off_track $name M3 0.009 0.036] M5 [off_track $name M5 0.012 0.048]"
}
foreach inst $lane_macros {
    puts $fd "[$inst getName] [lmap value [box_of [$inst getName]] { format %.3f $value }] [$inst getOrient]"
}
for {set k 0} {$k < 4} {incr k} {
    puts $fd "write_port_$k partition_pins_um [lmap value [lrange $span($k) 0 1] { format %.3f $value }]\
        top_pins_um [lmap value [lrange $span($k) 2 3] { format %.3f $value }]"
}
close $fd

write_db $out/3_floorplan.odb
