source flow/report.tcl

# NW SLOT
# The top's own logic lives west of u_part2 and above the partitions' row
# channel. Utilization counts cells and macros over the slot's area.
proc report_slot {stage} {
    global out micron
    set block [ord::get_db_block]
    set part0 [[$block findInst u_part0] getBBox]
    set part2 [[$block findInst u_part2] getBBox]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$part2 yMin]
    set x1 [$part2 xMin]
    set y1 [$die yMax]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set area [expr {double([$box getDX]) * [$box getDY] / $micron / $micron}]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set slot_area [expr {double($x1 - $x0) * ($y1 - $y0) / $micron / $micron}]
    set fd [open $out/reports/$stage.txt a]
    puts $fd "nw_slot_um [format %.3f [expr {($x1 - $x0) / double($micron)}]] [format %.3f [expr {($y1 - $y0) / double($micron)}]]"
    puts $fd "nw_slot_cells $cells"
    puts $fd "nw_slot_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $slot_area}]]"
    puts $fd "nw_slot_cell_utilization_pct [format %.1f [expr {100 * $cell_area / ($slot_area - $macro_area)}]]"
    close $fd
}

# STATIC DROP ESTIMATE
# The flow's own check of the grid, fed at the bumps. Each partition is taken
# at part_power_mw and each beat buffer macro at 1.0 mW, and the top's cells
# at the default activity, so the figure is an estimate and sign-off's own
# analysis is the measure.
proc report_drop {stage part_power_mw} {
    global out bump_pitch bump_origin buffer_macro
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "scx_part"} { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$part_power_mw / 1000.0}] -corner slow }
        if {$master eq $buffer_macro} { set_pdnsim_inst_power -inst [$inst getName] -power 0.001 -corner slow }
    }
    set fd [open $out/reports/$stage.txt a]
    foreach net {VDD VSS} {
        set sources $out/reports/bumps_$net.csv
        utl::teeStringBegin
        analyze_power_grid -net $net -corner slow -vsrc $sources
        set report [utl::teeStringEnd]
        if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $report -> percent]} { error "no drop reported for $net" }
        puts $fd "ir_drop_estimate_pct_$net $percent"
    }
    close $fd
}

# PARTITION CLOCKS
# The clock's arrival at each partition's clock pin, and at the partition's
# registers: the pin's arrival and the view's max_clock_tree_path. Sign-off's
# own clock figures count only the top's registers.
proc report_partition_clocks {stage} {
    global out
    set block [ord::get_db_block]
    set fd [open $out/reports/${stage}_clock.txt a]
    foreach corner {slow fast} {
        set lib [open $::env(PART_LIB_[string toupper $corner])]
        set text [read $lib]
        close $lib
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
            error "the $corner view of the partition has no max_clock_tree_path"
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "scx_part"} continue
            set pin [get_pins [$inst getName]/clk]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrival clk $corner]} { error "no clock arrives at [$inst getName]/clk" }
            set at [expr {1e12 * [dict get $arrival clk $corner]}]
            puts $fd "partition_clock_ps_$corner [$inst getName] pin [format %.1f $at] registers [format %.1f [expr {$at + $insertion}]]"
        }
    }
    close $fd
}
