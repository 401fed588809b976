source flow/common.tcl
read_db $out/5_place.odb
restrict_cells
set_wire_estimates
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# INPUT BUFFERS
# The placer pulls an input's buffer toward its loads, and leaves the port's
# weak outside driver on a long wire (46 um on m_axi_awready). Each input
# buffer that lies further than port_buffer_reach from its port is moved to
# the port, so that the buffer drives the long wire instead.
set port_buffer_reach 10
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in [list clk $scan_enable]} continue
    set loads [$bterm getNet]
    if {[llength [$loads getITerms]] != 1} continue
    set buffer [[lindex [$loads getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) <= $port_buffer_reach * $micron} continue
    puts "input buffer: [$buffer getName] of [$bterm getName] moved [format %.1f [expr {(abs($bx - $x) + abs($by - $y)) / double($micron)}]] um to its port"
    $buffer setLocation $x $y
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers around them. Their clock pins are taken off the clock
# net here and hung on the register tree once it is built.
set macro_clocks {}
foreach pin [macro_clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    dict set macro_clocks [get_full_name $pin] $iterm
    $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own, driven from the net that feeds the
# nearest leaf buffer on the ungated tree, so that its pin sees about the
# leaves' latency. The leaf net itself would take the pin's 25 fF and delay
# its registers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ungated_leaf {net} {
    while {[$net getBTerms] eq ""} {
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set macro_pins {}
dict for {name iterm} $macro_clocks { dict lappend macro_pins [[$iterm getInst] getName] $name }
dict for {macro_name clock_pins} $macro_pins {
    lassign [[dict get $macro_clocks [lindex $clock_pins 0]] getAvgXY] - x y
    set leaf ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_buffers} continue
        set output [[$inst findITerm Y] getNet]
        set sinks 0
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} { incr sinks }
        }
        if {!$sinks || ![ungated_leaf $output]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set leaf $inst
            set best_distance $distance
        }
    }
    if {$leaf eq ""} { error "no leaf of the register tree for $macro_name" }
    set parent [[$leaf findITerm A] getNet]
    foreach pin $clock_pins { [dict get $macro_clocks $pin] connect $parent }
    set suffix [string map {. _} $macro_name]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -net [$parent getName] \
        -load_pins [lmap pin $clock_pins { get_pins $pin }] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clkbuf_macro_$suffix -net_name clknet_macro_$suffix
    puts "macro clock: [join $clock_pins { }] from [$parent getName] beside [$leaf getName]"
}

# GATES ON PORT PATHS
# The tree builder balances gated branches coarsely, and clocks each gate a
# whole branch ahead of its registers. A gate whose registers or enable lie on
# a port path, and whose registers arrive before the mean, gets a clock buffer
# ahead of it. That brings its port registers toward the mean and gives its
# enable, which is timed at the gate's early clock, more of the port budget.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_of {iterm} {
    set net [$iterm getNet]
    while {[$net getBTerms] eq ""} {
        set inst [[driver_of $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set port_gates {}
foreach pin [port_register_pins] {
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} { dict set port_gates [$gate getName] 1 }
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in [list clk $scan_enable]} continue; set port }]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_name $pin] eq "ENA"} { dict set port_gates [get_full_name [$pin instance]] 1 }
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set all_times [lmap {pin corners} $latencies { dict get $corners slow }]
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set gate_times {}
dict for {pin corners} $latencies {
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne "" && [dict exists $port_gates [$gate getName]]} { dict lappend gate_times [$gate getName] [dict get $corners slow] }
}
dict for {gate times} $gate_times {
    set offset [expr {1e12 * ([tcl::mathop::+ {*}$times] / [llength $times] - $mean)}]
    puts "gate on a port path: $gate [llength $times] registers, [format %+.1f $offset] ps from the mean at slow"
    if {$offset >= 0} continue
    set clock_pin [get_pins $gate/CLK]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_flavour -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins $clock_pin -buffer_name clkbuf_gate_[string map {. _} $gate] -net_name clknet_gate_[string map {. _} $gate]
}

# SCAN ORDER
# A shift link between two leaf nets of the tree is timed for hold with the
# early and late derates on their whole uncommon clock path, which took a hold
# buffer on nearly every such link. The chains are stitched again along the
# tree, so that neighbouring flops share a leaf net or a low branch.
set scan_domains [dict create clk [lsearch -all [lrepeat $scan_chains x] x]]
source flow/scan_order.tcl

# LEGALIZATION
detailed_placement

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
# Moved once the tree and the setup repair are final.
source flow/port_registers.tcl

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
source flow/report.tcl
report_stage cts
report_clock_tree cts
check_stage_rules cts

write_db $out/5_2_cts.odb
