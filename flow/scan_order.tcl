set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# TREE ORDER
# Flops in depth-first order of the clock tree. The branches below a net and
# the flops on a leaf net are taken nearest first from the last flop, so that
# the order stays compact on the die.
proc tree_order {net cursor_name} {
    upvar 1 $cursor_name cursor
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend children [list flop $inst]
        } elseif {[string match ICG* $master]} {
            lappend children [list branch $inst [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend children [list branch $inst [[$inst findITerm Y] getNet]]
        }
    }
    set order {}
    while {[llength $children]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach child $children {
            set here [distance $cursor [location [lindex $child 1]]]
            if {$here < $best_distance} {
                set best $index
                set best_distance $here
            }
            incr index
        }
        set child [lindex $children $best]
        set children [lreplace $children $best $best]
        if {[lindex $child 0] eq "flop"} {
            lappend order [lindex $child 1]
            set cursor [location [lindex $child 1]]
        } else {
            lappend order {*}[tree_order [lindex $child 2] cursor]
        }
    }
    return $order
}

proc first_stage {inst} {
    return [regexp {_sync\.stage\\?\[0\\?\]_reg$} [$inst getName]]
}

proc port_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cost of a segment on a chain: the wires from its scan input port to the
# first flop and from the last flop to its scan output port, the segment
# taken in whichever direction is shorter.
proc segment_cost {segment chain} {
    set in [port_location scan_in\[$chain\]]
    set out [port_location scan_out\[$chain\]]
    set first [location [lindex $segment 0]]
    set last [location [lindex $segment end]]
    set forward [expr {[distance $in $first] + [distance $last $out]}]
    set backward [expr {[distance $in $last] + [distance $first $out]}]
    return [list [expr {min($forward, $backward)}] [expr {$backward < $forward}]]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# STITCHING
# scan_domains gives each clock port its chains. Every chain keeps its domain
# and length. The port buffers stay, and repair buffers left without a load on
# the old links are removed.
set stitch_report [open $out/reports/scan_chains.txt w]
dict for {domain domain_chains} $scan_domains {
    set root [[$block findBTerm $domain] getNet]
    set cursor [port_location scan_in\[[lindex $domain_chains 0]\]]
    set ordered [tree_order $root cursor]
    # Chain lengths differ by one flop at most.
    set flop_count [llength $ordered]
    set chain_count [llength $domain_chains]
    set segments {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lappend segments [lrange $ordered [expr {$index * $flop_count / $chain_count}] [expr {($index + 1) * $flop_count / $chain_count - 1}]]
    }

    set best ""
    foreach permutation [permutations [lsort -integer $domain_chains]] {
        set cost 0
        foreach segment $segments chain $permutation { set cost [expr {$cost + [lindex [segment_cost $segment $chain] 0]}] }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $permutation] }
    }

    foreach segment $segments chain [lindex $best 1] {
        if {[lindex [segment_cost $segment $chain] 1]} { set segment [lreverse $segment] }
        while {[first_stage [lindex $segment end]]} {
            set segment [linsert [lrange $segment 0 end-1] end-1 [lindex $segment end]]
        }

        set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous $port_net
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set previous [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        foreach inst $segment {
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $net
            }
            set previous [$output getNet]
        }

        set port [$block findBTerm scan_out\[$chain\]]
        set port_driver ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
        }
        if {$port_driver ne "" && [string match BUF* [[$port_driver getMaster] getName]]} {
            set input [$port_driver findITerm A]
            $input disconnect
            $input connect $previous
        } else {
            $port connect $previous
        }
        puts $stitch_report "chain $chain clock $domain flops [llength $segment] first [[lindex $segment 0] getName]\
            last [[lindex $segment end] getName]"
    }
}
close $stitch_report

set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
        if {[llength [$output getBTerms]]} continue
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        incr removed_total
    }
}
puts "scan order: chains stitched along the clock tree, $removed_total unloaded buffers removed"
