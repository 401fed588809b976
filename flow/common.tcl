set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design
source $::env(BUILD_DIR)/tech/tech.tcl
source tech/margins.tcl
source flow/$design.tcl
set_thread_count $::env(THREADS)
file mkdir $out/reports

# TIMING VIEWS
# The macros have only a typical view, which every corner reads under a wider
# derate from the SDC. OpenSTA skips the kit's timing groups that start at an
# output port, with a warning for each.
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) $driver_libs($corner)] { read_liberty -corner $corner $lib }
    foreach macro $macros { read_liberty -corner $corner $macro_dir(lib)/$macro.lib }
}

proc read_physical {} {
    global tech_lef cell_lefs macros macro_dir
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macros { read_lef $macro_dir(lef)/$macro.lef }
}

proc restrict_cells {} {
    global dont_use hold_only
    foreach name [concat $dont_use $hold_only] { set_dont_use [get_lib_cells */$name] }
}

# WIRE ESTIMATES
# Clock nets are estimated on M5, where the tree is routed, instead of the
# platform's averaged clock figure, which is more than twice M5's resistance.
proc set_wire_estimates {} {
    global layer_rc_script
    source $layer_rc_script
    set_wire_rc -clock -layer M5
}

set routed_over {}
source flow/procs.tcl
