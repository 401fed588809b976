set top scx_top
set out $::env(BUILD_DIR)/$top
source $::env(BUILD_DIR)/tech/tech.tcl
source tech/margins.tcl
set_thread_count $::env(THREADS)
file mkdir $out/reports

set clock_period 1250
set buffer_macro fakeregfile_128x64
set macros [list scx_part $buffer_macro]
set scan_enable scan_en

# CLOCK TREE
# Sign-off holds the port registers to 5% of the period or 30 ps of the mean
# register arrival. The tree keeps to the tighter figure.
set port_skew_window 30

# ROUTING
# Global routing keeps this share of every layer's tracks for the detailed
# router. At 0.25, as in the partition, a few edges of the row channel stayed
# over capacity where channel 2's wires turn toward u_part2's pins.
set routing_adjustment 0.20
set routed_over scx_part
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set flow_sdc constraints/scx_top_flow.sdc

# GRID PLAN
# The floorplan keeps the channel 2 pins off the M7 columns, and the grid
# stage draws them, so both read the columns from here. VDD and VSS columns
# alternate every 2.688 um, all centred on M7 tracks. The first VDD column is
# centred at column_first.
set column_width 0.544
set column_pitch 5.376
set column_first 2.96
set column_spacing [expr {$column_pitch / 2 - $column_width}]

# Bumps of each rail lie on a 50 um lattice, VSS offset from VDD by 25 um in
# both directions. The origin keeps both rails' bumps near the NW slot's west
# edge, where the top's own logic draws most.
set bump_pitch 50.0
set bump_origin(VDD) {15.0 17.0}
set bump_origin(VSS) {40.0 42.0}

# TIMING VIEWS
# The partition brings a view for each corner. The beat buffer macros have
# only a typical view, which both corners read under the SDC's wider derate.
# The RVT buffers are read only as the SDC's port drivers.
set corners {slow fast}
define_corners {*}$corners
foreach corner {slow fast} {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $macro_dir(lib)/$buffer_macro.lib
    read_liberty -corner $corner $::env(PART_LIB_[string toupper $corner])
}
foreach corner {slow fast} {
    set code [dict get {slow SS fast FF} $corner]
    read_liberty -corner $corner [glob $macro_dir(lib)/asap7sc7p5t_INVBUF_RVT_${code}_nldm_*.lib*]
}

proc read_physical {} {
    global tech_lef cell_lefs macro_dir buffer_macro
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_dir(lef)/$buffer_macro.lef
    read_lef $::env(PART_LEF)
}

proc restrict_cells {} {
    global dont_use hold_only
    foreach name [concat $dont_use $hold_only] { set_dont_use [get_lib_cells */$name] }
    set_dont_use [get_lib_cells */*_ASAP7_75t_R]
}

# WIRE ESTIMATES
# Clock nets are estimated on M5, where the tree is routed, instead of the
# platform's averaged clock figure, which is more than twice M5's resistance.
# M8 and M9 carry only the grid, and the platform gives them no resistance.
proc set_wire_estimates {} {
    global layer_rc_script
    source $layer_rc_script
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

source flow/procs.tcl
