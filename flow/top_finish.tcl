source flow/top_common.tcl
read_db $out/5_6_eco_flat.odb
restrict_cells
set_wire_estimates
set ::clock_tree_built 1
read_constraints $flow_sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# FILL
# Any gap that the ECO left is closed here, so that every row is filled.
filler_placement $fill_cells
global_connect
check_placement

# FINAL CHECKS
foreach net {VDD VSS} { check_power_grid -net $net }
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets have no wires, the first [lindex $unrouted 0]" }
check_antennas -report_file $out/reports/final_antennas.txt

# DATABASE, NETLIST AND DEF
# These are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [physical_only $master]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/6_final.v

# PARASITICS AND REPORTS
extract_and_read $out/6_final.spef
source flow/top_report.tcl
report_stage final
report_slot final
report_clock_tree final
report_partition_clocks final
set violations ""
foreach name {route eco} {
    if {![file exists $out/reports/$name.txt]} continue
    set fd [open $out/reports/$name.txt]
    foreach {- count} [regexp -all -inline -line {router_violations (\d+)$} [read $fd]] { set violations $count }
    close $fd
}
if {$violations eq ""} { error "no router violation count in the route or ECO reports" }
set fd [open $out/reports/final.txt a]
puts $fd "router_violations $violations"
close $fd
check_stage_rules final

# GDS
# The partitions' layouts come from their own GDS, and the beat buffer
# macros, which have no layout in the kit, stay empty cells.
set platform [file dirname $macro_dir(lef)]
set gds_files [lmap tag $flavour_tags { file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds }]
exec klayout -zz -rd design=$top -rd def_file=$out/6_final.def -rd gds_file=$out/6_final.gds \
    -rd tech_file=[file join $platform KLayout asap7.lyt] \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs [list $macro_dir(lef)/$buffer_macro.lef $::env(PART_LEF)]] " "] \
    -rd cell_gds=[join $gds_files " "] -rd block_gds=$::env(PART_GDS) \
    -rd empty_cells=[join [list $buffer_macro fakeram_256x64 fakeregfile_64x64] " "] \
    -r flow/stream_gds.py >@ stdout 2>@ stderr
