# Run by sta from the project's root. The environment names the mode, the
# corner, the report and an optional extra SDC, read last, which the fault
# cases use. Each corner runs in a session of its own: with two corners
# defined, every read_spef -corner replaces that corner's parasitics, so only
# the last file read (one partition copy) was annotated.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set top_dir $::env(FLAT_TOP_DIR)
source build/tech/tech.tcl

# LIBRARIES
# The partition is linked from its routed netlist, not from its views, so
# every path runs through the partition's own cells and wires.
foreach lib [concat $libs($corner) $driver_libs($corner)] { read_liberty $lib }
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $macro_dir(lib)/$macro.lib
}
read_verilog build/scx_part/6_final.v
read_verilog $top_dir/6_final.v
link_design scx_top

# PARASITICS
# The top's extraction, and the partition's for each of its four copies, all
# into the one set of parasitics that the session's only corner uses.
set copies {u_part0 u_part1 u_part2 u_part3}
read_spef $top_dir/6_final.spef
foreach copy $copies { read_spef -path $copy $::env(FLAT_PART_SPEF) }

# A driver without parasitics is timed with pin loads only. The routed top
# leaves a few hundred (nets that have no wire, such as ties and feedthrough
# ports); more than 1,000, or any net annotated only in part, means a file was
# not applied, and the check cannot run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood"
}
set fd [open [file rootname $report]_unannotated.txt w]
puts -nonewline $fd $annotation
close $fd
if {$unannotated > 1000 || $partial > 0} {
    error "parasitics not applied: $unannotated unannotated and $partial partially annotated drivers"
}

# CONSTRAINTS
# The top's SDC for the mode, with the clock tree built. The partition's
# macros have only a typical view and take the partition SDC's wider derate.
set ::clock_tree_built 1
read_sdc constraints/scx_top_$mode.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
if {[info exists ::env(FLAT_EXTRA_SDC)]} { read_sdc $::env(FLAT_EXTRA_SDC) }
set_propagated_clock [all_clocks]

# UNTIMED
# check_setup lists registers without a clock and endpoints without a check.
# A line of its report that is not understood, or a count that does not match
# the pins listed under it, stops the check.
sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -unconstrained_endpoints]
set setup_report [sta::redirect_string_end]
set untimed [dict create unclocked {} unconstrained {}]
set counts [dict create unclocked 0 unconstrained 0]
set kind ""
foreach line [split [string trimright $setup_report \n] \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (unclocked) register/latch pins?\.$} $line -> count kind]
        || [regexp {^Warning: There (?:is|are) (\d+) (unconstrained) endpoints?\.$} $line -> count kind]} {
        dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> pin]} {
        dict lappend untimed $kind $pin
    } else {
        error "check_setup report not understood: '$line'"
    }
}
set listed [dict map {kind pins} $untimed { llength $pins }]
if {$listed ne $counts || $clean != ($listed eq {unclocked 0 unconstrained 0})} {
    error "check_setup report not understood: counts $counts, listed $listed, returned $clean"
}

# This OpenSTA takes a register as clocked when any edge of its clock reaches
# it. A clock gate whose SE or ENA is held at 1 passes only the falling edge,
# so every register is also asked for an arrival on its own active edge.
foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
    foreach pin [all_registers -${edge}_clock [all_clocks] -clock_pins] {
        set arrival [get_property $pin $property]
        if {$arrival eq "-INF"} {
            dict lappend untimed unclocked [get_full_name $pin]
        } elseif {![string is double -strict $arrival]} {
            error "clock arrival at [get_full_name $pin] not understood: '$arrival'"
        }
    }
}
dict set untimed unclocked [lsort -unique [dict get $untimed unclocked]]

# PATH CLASSES
# Each endpoint's worst path is put in one class by where it starts and ends:
# inside the top, inside one partition, across the boundary, or at a
# write-port pin of the top.
proc place_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_part\d)/} $name -> copy]} { return $copy }
    return top
}

proc path_class {path_end} {
    set start [[[$path_end path] start_path] pin]
    set end [$path_end pin]
    foreach pin [list $start $end] {
        if {[$pin is_top_level_port] && [string match m*_axi_* [get_full_name $pin]]} { return write_port }
    }
    set from [place_of $start]
    set to [place_of $end]
    if {$from eq "top" && $to eq "top"} { return top }
    if {$from eq $to} { return partition }
    return crossing
}

set fd [open $report w]
puts $fd "mode $mode"
puts $fd "unannotated_drivers_$corner $unannotated"
set failures {}
set untimed_file [open [file rootname $report]_untimed.txt w]
foreach {kind text} {unclocked "registers without a clock on their active edge" unconstrained "unconstrained endpoints"} {
    set pins [dict get $untimed $kind]
    puts $fd "${kind}_$corner [llength $pins]"
    foreach pin $pins { puts $untimed_file "$kind $pin" }
    if {[llength $pins]} { lappend failures "[llength $pins] $text, the first [lindex $pins 0]" }
}
close $untimed_file
set check [dict get {slow max fast min} $corner]
set name [dict get {slow setup fast hold} $corner]
set worst {}
set count 0
foreach path_end [sta::find_timing_paths -path_delay $check -group_path_count 200000 -endpoint_path_count 1 \
                      -sort_by_slack] {
    incr count
    set class [path_class $path_end]
    set slack [expr {1e12 * [$path_end slack]}]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
}
if {!$count} { error "no $name paths at $corner" }
puts $fd "${name}_endpoints_$corner $count"
foreach class {top partition crossing write_port} {
    if {![dict exists $worst $class]} {
        puts $fd "${name}_slack_ps_${corner}_$class none"
        continue
    }
    lassign [dict get $worst $class] slack start end
    puts $fd "${name}_slack_ps_${corner}_$class [format %.1f $slack] $start $end"
    if {$slack < 0} { lappend failures "$name at $corner, $class: [format %.1f $slack] ps to $end" }
}
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap} > [file rootname $report]_$name.rpt
puts $fd "failures [llength $failures]"
foreach failure $failures { puts $fd "fail $failure" }
close $fd
if {[llength $failures]} {
    puts "flat timing: FAIL ($mode $corner) [lindex $failures 0]"
    exit 1
}
puts "flat timing: PASS ($mode $corner)"
exit 0
