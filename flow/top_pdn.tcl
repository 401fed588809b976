source flow/top_common.tcl
read_db $out/3_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows and rise to M7 at every column. M7
# columns run the full height, over the partitions too, and leave the tracks
# between them to channel 2. M8 and M9 carry the top's power in a dense mesh,
# because both have about 0.4 ohm a square. The M9 pattern repeats seven
# times a bump pitch, so that three straps of each rail lie under every 16 um
# bump of that rail, the middle one centred.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# pdngen counts each offset from the core's corner to the strap's centre.
add_pdn_stripe -grid core -layer M7 -width $column_width -spacing $column_spacing -pitch $column_pitch \
    -offset [expr {$column_first - $core_x}] -starts_with POWER
set m8_width 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {3.0 - $m8_width}] -pitch 6.0 \
    -offset [expr {3.0 - $core_y}] -starts_with POWER
set m9_width 2.0
set m9_pitch [expr {$bump_pitch / 7}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
    -offset [expr {fmod([lindex $bump_origin(VDD) 0], $m9_pitch) - $core_x}] -starts_with POWER

# pdngen's default via arrays break the deck's cut spacing on V6 and V8, so
# those connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition exposes its supplies on M6, and the M7 columns above take
# vias down to them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells scx_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# BEAT BUFFER MACROS
# The macros' supply bars run east-west on M4. M5 straps cross them, M6
# straps cross those and reach up to the columns. Over a macro the columns
# belong to this grid, which must join them to M8 itself. Its halo stays
# inside the rows' halo, so that the rails along the cut rows keep their vias.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells $buffer_macro -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.96 -pitch 2.496 -offset 0.5
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt
}
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} { error "[llength $unconnected] supply pins are unconnected, the first [lindex $unconnected 0]" }

# BUMPS
# Each rail's bumps lie on its lattice wherever a 16 um pad fits the outline
# 1 um clear of its edges and the notch. Three points on each of the three M9 straps under a
# bump are the sign-off power sources, and the bump centres feed the flow's
# own drop estimate.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    set x [expr {[$point getX] / double($micron)}]
    set y [expr {[$point getY] / double($micron)}]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} { lassign [list $x $y] notch_x notch_y }
}

proc on_strap {net x y} {
    global micron
    set px [expr {round($x * $micron)}]
    set py [expr {round($y * $micron)}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { return 1 }
        }
    }
    return 0
}

set pad 16.0
set toml [open $out/reports/power_sources.toml w]
foreach net {VDD VSS} {
    lassign $bump_origin($net) x0 y0
    set csv [open $out/reports/bumps_$net.csv w]
    puts $toml "sources.$net = \["
    set reach [expr {$pad / 2 + 1.0}]
    for {set x $x0} {$x + $reach <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $reach <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$x + $reach > $notch_x && $y + $reach > $notch_y} continue
            puts $csv "$x,$y,$pad,[expr {$net eq "VDD" ? 0.63 : 0.0}]"
            foreach dx [list [expr {-$m9_pitch}] 0.0 $m9_pitch] {
                set points {}
                set strap [format %.3f [expr {$x + $dx}]]
                foreach dy {-6.0 0.0 6.0} {
                    if {![on_strap $net $strap [expr {$y + $dy}]]} { error "bump point $strap [expr {$y + $dy}] is off the $net M9 straps" }
                    lappend points "\[\"M9\", $strap, [expr {$y + $dy}]\]"
                }
                puts $toml "    [join $points {, }],"
            }
        }
    }
    close $csv
    puts $toml "\]"
}
close $toml

write_db $out/4_pdn.odb
