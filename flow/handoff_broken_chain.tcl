# One scan flop loses its scan input, in memory only.
set flops [lsort [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]]
[[$block findInst [lindex $flops 100]] findITerm SI] disconnect
puts "handoff_broken_chain: SI of [lindex $flops 100] disconnected"
