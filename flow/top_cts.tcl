source flow/top_common.tcl
read_db $out/5_place.odb
restrict_cells
set_wire_estimates
read_constraints $flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# BEAT BUFFER CLOCK PINS
# The tree builder would put the beat buffer macros on the partitions' macro
# tree. Their clock pins are taken off the clock net here and hung on the
# register tree once it is built. The partitions stay on the net: their
# views give the tree builder their insertion delay.
set buffer_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_macro} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set buffer_clocks [get_full_name $pin] [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# CLOCK TREES
# One run builds both trees, clk and pclk. The repair of long clock wires
# takes any buffer that is not barred, so every buffer and inverter off the
# clock list is barred while the trees are built.
set off_list {}
foreach cell [get_lib_cells -quiet {*/BUF* */INV* */HB*}] {
    if {[get_name $cell] ni $clock_buffers && ![get_property $cell dont_use]} { lappend off_list $cell }
}
foreach cell $off_list { set_dont_use $cell }
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach cell $off_list { unset_dont_use $cell }

# ARRIVALS
# Register latencies at the slow corner, on the tree as built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc arrival_ps {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {1e12 * [dict get $arrival clk slow]}]
}

proc gate_of {iterm} {
    set net [$iterm getNet]
    while {[$net getBTerms] eq ""} {
        set inst [[driver_of $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc register_groups {} {
    set groups {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] [expr {1e12 * [dict get $corners slow]}]
    }
    return $groups
}

# Whether a clock net hangs below top through clock buffers alone.
proc below {net top} {
    while {$net ne $top} {
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# GATED BRANCHES
# The tree builder balances a gate's branch against the free branches only
# coarsely: gated registers arrived up to 80 ps before the free ones. A gate
# whose registers arrive more than gate_window before the free registers' mean
# gets a clock buffer ahead of its clock pin, in up to four rounds.
set gate_window 15
set groups [register_groups]
set free_mean [mean [dict get $groups ""]]
for {set round 1} {$round <= 4} {incr round} {
    set early {}
    dict for {gate times} $groups {
        if {$gate ne "" && [mean $times] < $free_mean - $gate_window} { lappend early $gate }
    }
    puts "gated branches: round $round, [llength $early] gates early of the free mean [format %.1f $free_mean] ps"
    if {![llength $early]} break
    foreach gate $early {
        set clock_pin [get_pins $gate/CLK]
        set suffix [string map {. _ [ _ ] _ \\ {}} $gate]_$round
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_flavour -net [get_full_name [get_nets -of_objects $clock_pin]] \
            -load_pins $clock_pin -buffer_name clkbuf_gate_$suffix -net_name clknet_gate_$suffix
    }
    detailed_placement
    estimate_parasitics -placement
    set groups [register_groups]
}

# LONG CLOCK WIRES
# The tree left the branch of u_part2 and u_part3 on two unbuffered wires of
# about 130 and 140 um. This stage estimates clock wires on M5, and global
# route under the fitted M6 and M7 values read those partitions' clock pins
# up to 143 ps later than this stage did, so the balancing below worked on
# pins that routing moved. Clock wires over 60 um get clock buffers (every
# other buffer barred), before the balancing, so that it sees them: in a trial
# with this repair after the balancing, global route read the partitions'
# clock pins 20 to 35 ps over this stage (part_correlate_06, T7).
foreach cell $off_list { set_dont_use $cell }
repair_clock_nets -max_wire_length 60
foreach cell $off_list { unset_dont_use $cell }
detailed_placement
estimate_parasitics -placement
set groups [register_groups]

# PARTITION CLOCK PINS
# The tree builder left the partitions' registers (the clock pin's arrival
# plus the slow view's insertion delay) 49 to 84 ps before the top's register
# mean at the slow corner (release_1_0). That cost the inputs into the
# partitions their setup (+25.1 ps, the top's worst), and at FF it put flat
# timing's port reference, a partition register, 33 ps before the top's. A
# partition whose registers arrive more than partition_window before the mean
# gets a clock buffer ahead of its clock pin, in up to six rounds. Paths out
# of the partitions had 77 ps of setup or more in flat timing of that build.
# In a trial tree under the fitted wire values, one buffer each took the
# partitions from 39 to 55 ps before the mean to 1 to 23 ps. A window of 10 ps
# took a second buffer on two of them, and global route then read u_part2's
# clock pin 143 ps later than the tree stage did.
set partition_window 25
set fd [open $::env(PART_LIB_SLOW)]
set view [read $fd]
close $fd
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
    error "the slow view of the partition has no max_clock_tree_path"
}
set register_mean [mean [concat {*}[dict values $groups]]]
for {set round 1} {$round <= 6} {incr round} {
    set early {}
    sta::worst_slack_cmd max
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "scx_part"} continue
        set registers [expr {[arrival_ps [$inst findITerm clk]] + $insertion}]
        puts "partition clocks: round $round, [$inst getName] registers [format %.1f $registers] ps, register mean [format %.1f $register_mean] ps"
        if {$registers < $register_mean - $partition_window} { lappend early [$inst getName] }
    }
    if {![llength $early]} break
    foreach name $early {
        set clock_pin [get_pins $name/clk]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_flavour -net [get_full_name [get_nets -of_objects $clock_pin]] \
            -load_pins $clock_pin -buffer_name clkbuf_part_${name}_$round -net_name clknet_part_${name}_$round
    }
    detailed_placement
    estimate_parasitics -placement
}

# Each beat buffer clock pin gets a clock buffer of its own on the ancestor
# net, above the nearest leaf buffer below the pin's own net, whose arrival
# comes closest to its lead before the register mean at the slow corner. The
# write clock leads by write_lead: the macro's inputs need about 50 ps of hold
# at every corner, and the lead shrinks with the tree at the fast one (a lead
# of 50 ps took 488 hold buffers on them, 90 ps took 325). Their setup slack
# is over 500 ps. The read clock leads by read_lead: the macro's typical-only
# view gives the same clock-to-output at every corner while the tree's delay
# grows at SS, and a read lead of 120 ps left the read data 5 ps short of hold
# at SS, one hold buffer on each of the 256 read data registers (top_cts_04).
set write_lead 120
set read_lead 95
set register_mean [mean [concat {*}[dict values $groups]]]
dict for {name entry} $buffer_clocks {
    set lead [expr {[string match */rclk $name] ? $read_lead : $write_lead}]
    set target [expr {$register_mean - $lead}]
    lassign $entry iterm top
    lassign [$iterm getAvgXY] - x y
    set leaf ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_buffers} continue
        set sinks 0
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} { incr sinks }
        }
        if {!$sinks || ![below [[$inst findITerm Y] getNet] $top]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set leaf $inst
            set best_distance $distance
        }
    }
    if {$leaf eq ""} { error "no leaf buffer for $name" }
    set best ""
    set net [[$leaf findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        set at [expr {$driver eq "" ? 0.0 : [arrival_ps $driver]}]
        set miss [expr {abs($at + $lead / 2.0 - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $at] }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    lassign $best - parent at
    set suffix [string map {. _ / _ [ _ ] _ \\ {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_flavour] clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "macro clock: $name from [$parent getName] at [format %.1f $at] ps, target [format %.1f $target] ps"
}

# LEGALIZATION
detailed_placement

# SCAN ORDER
# A shift link between two leaf nets of the tree is timed for hold with the
# early and late derates on their whole uncommon clock path, which took a hold
# buffer on nearly every such link. The chains are stitched again along the
# tree, so that neighbouring flops share a leaf net or a low branch.
set scan_domains {clk {0 1 2} pclk {3}}
source flow/scan_order.tcl

# PROPAGATED CLOCK
# The SDC is read again with the tree built, so that the port delays count
# from the mean register arrival.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# TIMING REPAIR
hold_clock_tree 1
repair_design
repair_timing -setup -setup_margin $setup_margin(cts) -max_utilization $max_utilization
detailed_placement

# PORT REGISTERS
# Moved once the tree and the setup repair are final. A register that takes a
# clock buffer of its own can follow moved ones, whose stale parasitics stop
# insert_buffer with EST-0104, so each insertion estimates them again first.
rename insert_buffer insert_buffer_on_stale
proc insert_buffer {args} {
    estimate_parasitics -placement
    insert_buffer_on_stale {*}$args
}
source flow/port_registers.tcl
rename insert_buffer {}
rename insert_buffer_on_stale insert_buffer

# HOLD REPAIR
estimate_parasitics -placement
with_hold_buffers { repair_timing -hold -hold_margin $hold_margin(cts) -max_utilization $max_utilization }
detailed_placement
check_placement

# SUPPLIES
hold_clock_tree 0
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
estimate_parasitics -placement
source flow/top_report.tcl
report_stage cts
report_slot cts
report_clock_tree cts
report_partition_clocks cts
check_stage_rules cts

write_db $out/5_2_cts.odb
