source flow/top_common.tcl
read_db $out/4_pdn.odb
restrict_cells
set_wire_estimates
read_constraints constraints/scx_top_flow.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Top signals route on M2 to M7. M1 serves only pin access, and M8 and M9
# carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.4

# The half-density strips by the beat buffer macros' pins only keep global
# placement away. They go now, so that the legalizer and the hold repair
# after the tree can use them.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# SCAN CHAINS
source flow/top_scan_stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out
# the clock ports, which take the tree's root buffers instead.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_flavour

# Channel 2's output buffers move from the south edge to the row channel,
# each at its own port's x, so that it drives a straight M7 wire over u_part1
# to its port. Placed at the x of u_part2's pin, the wire needed an east-west
# jog that u_part1 leaves no layer for, and the router took it round the
# partition (429 um for 118, top_correlate_02). Its input buffers stay at
# their ports and drive that wire themselves: moved to the channel, they left
# the port's outside driver on the whole wire, 401 ps of slew against 320
# (top_signoff_01).
set part2 [[$block findInst u_part2] getBBox]
set channel_y [expr {[$part2 yMin] - round(3.0 * $micron)}]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match m2_axi_* [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] { set buffer [$iterm getInst] }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { error "[$bterm getName] has no port buffer" }
    if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
        continue
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $channel_y
}
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place) -max_utilization $max_utilization
detailed_placement
check_placement

# New buffers and ties take their supplies here.
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
estimate_parasitics -placement
source flow/top_report.tcl
report_stage place
report_slot place

# Each partition is taken at 20 mW until its own power run gives a figure.
report_drop place 20.0

write_db $out/5_place.odb
