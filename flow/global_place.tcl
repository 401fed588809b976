source flow/common.tcl
read_db $out/4_pdn.odb
restrict_cells
set_wire_estimates
read_constraints $flow_sdc

# SYNTHESIS BUFFERS
# The buffers that ABC added for fanout are removed, and the placer's timing
# repair puts back those that the placed design needs.
remove_buffers

# PORT BUFFERS
# Every port gets its own buffer. The write port leaves through BUFx4, which
# later repair must not shrink.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_$primary_flavour
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_flavour
set write_drivers {}
foreach port [get_ports -filter "direction == output" $pins(south)] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend write_drivers [get_cells [[$iterm getInst] getName]] }
    }
}
global_connect
set_dont_touch $write_drivers
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The halo blockages and hold-buffer strips have kept the logic back from the
# macro pins. The legalizer would take the strips as hard blockages, so all of
# them go now and leave their room to later repair.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

# SCAN CHAINS
source flow/scan_stitch.tcl

# SCAN INPUT BUFFERS
# The scan inputs had no load when buffer_ports ran, so each gets its port
# buffer here, at its port. Without it the port met its first flop directly,
# which sign-off's port buffer check fails wherever hold repair adds nothing.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm $scan_in\[$chain\]]
    set box [$port getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_flavour -net [[$port getNet] getName] \
        -location $location -buffer_name scan_input$chain -net_name scan_input$chain
}

# LEGALIZATION
# The globally placed cells are legalized already, so that the checks on this
# database see every cell on its row and clear of the macro halos.
detailed_placement
global_connect

write_db $out/5_1_global.odb
