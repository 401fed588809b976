# Scan chains of a final database, traced from each scan input port through
# buffers to the flops' SI pins and on from each QN to the next SI. The top
# reads the partition's own chain file for the chains that run through a
# partition. Every stop in the trace must be unique, so a broken or forked
# chain ends the run with an error.
set level $::env(HANDOFF_LEVEL)
set chain_file $::env(HANDOFF_CHAINS)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set scan_enable scan_en
if {[info exists ::env(HANDOFF_CASE)]} { source $::env(HANDOFF_CASE) }

# CELL CLASSES
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc is_partition {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] && [$master findMTerm $::scan_enable] ne "NULL"}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output"
}

# NEXT STOP
# The nets below a net through repeaters, and on them the SI pin, partition
# scan input or scan output port that the chain continues to. Functional
# loads are passed over.
proc next_stop {net} {
    set stops {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[is_partition $inst] && [string match scan_in* $pin]} {
                lappend stops [list partition $inst $pin]
            } elseif {[is_repeater $inst] && ![is_scan_flop $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {[llength $stops] != 1} {
        error "the scan path from net [$net getName] reaches [llength $stops] stops: [lrange $stops 0 3]"
    }
    return [lindex $stops 0]
}

# PARTITION CHAINS
set part_chains {}
if {[info exists ::env(HANDOFF_PART_CHAINS)]} {
    set fd [open $::env(HANDOFF_PART_CHAINS)]
    while {[gets $fd line] >= 0} {
        if {[regexp {^flop (\d+) \d+ (\S+)$} $line -> chain flop]} { dict lappend part_chains $chain $flop }
    }
    close $fd
}

# TRACE
set chains {}
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set ports [lsort -integer $ports]
if {![llength $ports]} { error "$level has no scan_in ports" }
set flop_count 0
foreach index $ports {
    set order {}
    set stop [next_stop [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[lindex $stop 0] ne "port"} {
        if {[lindex $stop 0] eq "flop"} {
            set inst [lindex $stop 1]
            lappend order [$inst getName]
            set stop [next_stop [[$inst findITerm QN] getNet]]
        } else {
            lassign $stop kind inst pin
            if {![regexp {^scan_in\[(\d+)\]$} $pin -> part_index] || ![dict exists $part_chains $part_index]} {
                error "[$inst getName]/$pin has no chain in the partition's chain file"
            }
            foreach flop [dict get $part_chains $part_index] { lappend order "[$inst getName]/$flop" }
            set stop [next_stop [[$inst findITerm "scan_out\[$part_index\]"] getNet]]
        }
        if {[llength $order] > 100000} { error "chain $index does not end" }
    }
    if {[lindex $stop 1] ne "scan_out\[$index\]"} { error "scan_in\[$index\] ends at [lindex $stop 1]" }
    dict set chains $index $order
}

# COMPLETENESS
# Every scan flop of the level must lie on exactly one chain, and the scan
# enable must reach every scan flop and partition.
set own_flops {}
set all_flops 0
dict for {index order} $chains {
    foreach flop $order {
        incr all_flops
        if {[string first / $flop] < 0} {
            if {[dict exists $own_flops $flop]} { error "$flop lies on two chains" }
            dict set own_flops $flop 1
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $own_flops [$inst getName]]} { error "[$inst getName] lies on no chain" }
    }
}

set enabled 0
set enabled_partitions 0
set nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SE"} {
            incr enabled
        } elseif {[is_partition $inst] && $pin eq $scan_enable} {
            incr enabled_partitions
        } elseif {[is_repeater $inst] && ![is_scan_flop $inst]} {
            lappend nets [output_net $inst]
        }
    }
}
set partitions [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] { is_partition $inst }] 1]]
if {$enabled != $scan_flops || $enabled_partitions != $partitions} {
    error "$scan_enable reaches $enabled of $scan_flops scan flops and $enabled_partitions of $partitions partitions"
}

# CHAIN FILE
set fd [open $chain_file w]
puts $fd "level $level"
puts $fd "scan_enable $scan_enable active_high flops $enabled partitions $enabled_partitions"
puts $fd "chains [dict size $chains] flops $all_flops"
dict for {index order} $chains {
    puts $fd "chain $index scan_in scan_in\[$index\] scan_out scan_out\[$index\] length [llength $order]"
}
dict for {index order} $chains {
    set position 0
    foreach flop $order { puts $fd "flop $index [incr position] [string map {\\ {}} $flop]" }
}
close $fd
puts "handoff_scan: $level [dict size $chains] chains, $all_flops flops, $scan_flops scan flops of its own"
