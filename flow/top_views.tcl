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

    # NOTCH
    # The bloated abstract bars every layer over the whole bounding box, the
    # notch too, which would keep the chip's own cells and wires out of it.
    # Each such rectangle is split into the two rectangles of the L.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch [[lindex [$block getBlockages] 0] getBBox]
    if {[$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} { error "the first placement blockage is not the north-east notch" }
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$notch xMin] [$notch yMin]] {
        expr {double($value) / $micron}
    }] x0 y0 x1 y1 notch_x notch_y
    set fd [open $out/views/$top.lef]
    set lines [split [read $fd] \n]
    close $fd
    set split_count 0
    set result {}
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent left bottom right upper]
            && abs($left - $x0) < 1e-4 && abs($bottom - $y0) < 1e-4 && abs($right - $x1) < 1e-4 && abs($upper - $y1) < 1e-4} {
            lappend result "${indent}RECT $x0 $y0 $x1 $notch_y ;" "${indent}RECT $x0 $notch_y $notch_x $y1 ;"
            incr split_count
        } else {
            lappend result $line
        }
    }
    if {!$split_count} { error "no whole-box obstruction in $top.lef" }
    set fd [open $out/views/$top.lef w]
    puts -nonewline $fd [join $result \n]
    close $fd
    puts "notch: $split_count obstructions split around ($notch_x, $notch_y) um"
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
