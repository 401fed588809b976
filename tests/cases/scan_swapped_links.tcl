# Deliberate test bug: the scan inputs of flop 100 of chain 0 and flop 200 of chain 1 are swapped.
# Each chain then ends on the other's output, 100 flops shorter or longer than its report.
set block [ord::get_db_block]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match {[BH][UB]*} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set found [scan_load [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc chain_flop {chain position} {
    set flop [scan_load [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]]
    for {set step 1} {$step < $position} {incr step} {
        set flop [scan_load [[$flop findITerm QN] getNet]]
        if {$flop eq ""} { error "chain $chain ends before flop $position" }
    }
    return $flop
}

set first [chain_flop 0 100]
set second [chain_flop 1 200]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "swapped the scan inputs of [$first getName] and [$second getName]"
