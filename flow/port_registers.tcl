# PORT REGISTERS
# A port register further than port_skew_tight from the register mean at the
# slow corner is moved to the nearby clock net below the same gate, or on the
# ungated tree, that arrives closest to the mean: a leaf net, judged by its
# registers, or the net ahead of a leaf buffer, judged at the buffer's input.
# An early register with no such net gets a clock buffer of its own. Routing
# moved such an offset by up to 12 ps, against the 30 ps window. At 12 ps,
# dozens of registers piled onto a few leaves.
set port_skew_tight 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {1e12 * [dict get $arrival clk slow]}]
}

# The clock gate above a pin, or "free" for the ungated tree. A pin behind
# anything but clock buffers and gates is left alone.
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {[$net getBTerms] eq ""} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {$master ni $::clock_buffers} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return free
}

set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend register_times [expr {1e12 * [dict get $corners slow]}]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set gate [gate_above [$inst findITerm A]]
    if {$gate eq ""} continue
    if {[catch { slow_arrival [$inst findITerm A] } input_arrival]} continue
    set times {}
    set leaf [[$inst findITerm Y] getNet]
    foreach load [$leaf getITerms] {
        if {[[$load getMTerm] getName] ne "CLK" || ![string match SDF* [[[$load getInst] getMaster] getName]]} continue
        if {![catch { slow_arrival $load } arrival]} { lappend times $arrival }
    }
    if {![llength $times]} continue
    lappend candidates [list $leaf $gate [$inst getLocation] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    lappend candidates [list [[$inst findITerm A] getNet] $gate [$inst getLocation] $input_arrival]
}

set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach pin [port_register_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[catch { slow_arrival $iterm } arrival]} continue
    set offset [format %+.1f [expr {$arrival - $register_mean}]]
    set best_miss [expr {abs($offset)}]
    if {$best_miss <= $port_skew_tight} continue
    set gate [gate_above $iterm]
    if {$gate eq ""} continue
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach entry $candidates {
        lassign $entry net net_gate location net_arrival
        lassign $location bx by
        if {$net_gate ne $gate || abs($bx - $x) + abs($by - $y) > $reach} continue
        set miss [expr {abs($net_arrival - $register_mean)}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    if {$best eq "" && $offset < 0} {
        set name [string map {. _ / _ [ _ ] _ \\ {}} [get_full_name $pin]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_flavour -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -buffer_name clkbuf_port_$name -net_name clknet_port_$name
        set net [$iterm getNet]
        $net setSigType CLOCK
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { [$driver getInst] setDoNotTouch 1 }
        }
        puts "port register: [get_full_name $pin] from $offset ps behind a clock buffer of its own"
        continue
    }
    if {$best eq ""} {
        puts "port register: [get_full_name $pin] $offset ps from the mean, no closer net"
        continue
    }
    puts "port register: [get_full_name $pin] from $offset ps to [$best getName]"
    $iterm disconnect
    $iterm connect $best
}
estimate_parasitics -placement
