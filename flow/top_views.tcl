# Hand-off views of the finished top for chip integration: its abstract, and
# a timing model for one corner a session. With both corners loaded, a
# model's fast arcs took the slow corner's delays, which hides hold misses
# where the block is used. The environment names the view (lef or lib) and,
# for a timing model, the corner (slow or fast).
set top scx_top
set out $::env(BUILD_DIR)/$top
source $::env(BUILD_DIR)/tech/tech.tcl
set_thread_count $::env(THREADS)
file mkdir $out/views
set buffer_macro fakeregfile_128x64

if {$::env(VIEW) eq "lef"} {
    read_db $out/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
    exit
}

# LIBRARIES
# One corner: the cells, the beat buffer macro's typical view under the
# SDC's wider derate, the partition's view for the corner and the RVT
# buffers that the SDC names as port drivers.
set corner $::env(CORNER)
set code [dict get {slow SS fast FF} $corner]
foreach lib $libs($corner) { read_liberty $lib }
read_liberty $macro_dir(lib)/$buffer_macro.lib
read_liberty $::env(PART_LIB_[string toupper $corner])
read_liberty [glob $macro_dir(lib)/asap7sc7p5t_INVBUF_RVT_${code}_nldm_*.lib*]
read_db $out/6_final.odb

# CONSTRAINTS AND PARASITICS
# The functional SDC with the clock tree built, and the final extraction.
# The ports' outside drivers are taken off (set_drive 0 replaces
# set_driving_cell), because write_timing_model would count a driver into
# every arc.
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
set_drive 0 [all_inputs]
read_spef $out/6_final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $out/views/${top}_$corner.lib
