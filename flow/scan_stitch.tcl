set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the port that its clock comes from, traced back through
# clock gates and buffers.
proc clock_root {net} {
    while {[$net getBTerms] eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { error "cannot trace the clock through [$driver getName]" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
}
if {[dict size $flops] != 1} { error "the partition has [dict size $flops] clock domains, one expected" }
set domain_flops [lindex [dict values $flops] 0]

# CHAIN ORDER
# The core is cut into one vertical strip a chain, each with an equal share of
# the flops. A chain runs from the north, where its ports are, through bands
# of 20 rows, alternately east and west.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
foreach inst $domain_flops { lappend placed [list $inst {*}[centre $inst]] }
set placed [lsort -integer -index 1 $placed]
set flop_count [llength $placed]
set band [expr {round(5.4 * $micron)}]
set fd [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $placed [expr {$chain * $flop_count / $scan_chains}] [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
    set keyed {}
    foreach entry $strip {
        lassign $entry inst x y
        set row_band [expr {-($y / $band)}]
        set along [expr {($row_band % 2) ? -$x : $x}]
        lappend keyed [list $row_band $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $entry 2] }

    # STITCHING
    # SDFH has only QN, so every link of a chain inverts.
    set scan_in_net [[$block findBTerm $scan_in\[$chain\]] getNet]
    set previous $scan_in_net
    foreach inst $order {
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
    # Port buffering skips the scan outputs, which have no driver until here.
    set port_net [[$block findBTerm $scan_out\[$chain\]] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_flavour] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $fd "chain $chain clock [dict keys $flops] flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $fd
puts "scan: [llength $domain_flops] flops stitched into $scan_chains chains"
