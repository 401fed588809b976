source flow/common.tcl
read_db $out/2_scan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CORE SIZE
# The core holds the scan netlist and the macros at the planned utilization,
# unless its size is frozen. Its sides are kept on a 0.432 um by 2.16 um grid,
# which both the sites and rows and the M4 and M5 tracks divide.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {$area / $core_utilization}]
    set core_width [expr {0.432 * round(sqrt($core_area * $core_aspect) / 0.432)}]
    set core_height [expr {2.16 * round($core_area / $core_width / 2.16)}]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $tracks_script

set fd [open $out/reports/floorplan.txt w]
puts $fd "cell_and_macro_area_um2 [format %.2f $area]"
puts $fd "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $fd "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $fd "utilization_pct [format %.2f [expr {100 * $area / $core_width / $core_height}]]"
close $fd

# MACRO KEEP-OUTS
set hold_buffer [[ord::get_db] findMaster [lsearch -inline -glob $hold_cells HB1xp67_*]]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $micron / $micron}]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_flavour]
set flop_area [expr {double([$scan_flop getWidth]) * [$scan_flop getHeight] / $micron / $micron}]

proc hold_strip {master} {
    global buffer_area flop_area micron hold_buffers_per_input hold_strip_density
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    set room [expr {$hold_buffers_per_input * $inputs * $buffer_area + $outputs * $flop_area}]
    set edge [expr {[$master getHeight] / double($micron)}]
    return [expr {0.216 * ceil(100.0 / $hold_strip_density * $room / $edge / 0.216 - 1e-6)}]
}

# Every kit macro has its pins on the left edge of the master.
proc pins_west {inst} { expr {[$inst getOrient] in {R0 MX}} }

# MACROS AND PINS
source flow/${design}_floorplan.tcl

# HOLD BUFFER ROOM
# A strip along each macro's pin edge, outside the halo, is held to half
# density in global placement. It is sized for the registers on the macro's
# outputs and the hold buffers on its inputs, at that density.
set fd [open $out/reports/floorplan.txt a]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $micron)}]
    set width [expr {round([hold_strip [$inst getMaster]] * $micron)}]
    if {[pins_west $inst]} {
        set x1 [expr {[$box xMin] - $halo}]
        set x0 [expr {$x1 - $width}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {$x0 + $width}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
    $blockage setMaxDensity $hold_strip_density

    # The halo has no rows, but the global placer reads the core, not the
    # rows, and would leave cells there for the legalizer to push into the
    # strip. A full blockage over the halo keeps them out.
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts $fd "hold_strip [$inst getName] [$inst getOrient] [expr {($x1 - $x0) / double($micron)}] um"
}
close $fd

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $out/3_floorplan.odb
