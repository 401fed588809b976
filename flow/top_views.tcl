# Hand-off views of the finished top for chip integration: its abstract, and
# a timing model for one corner a session. With both corners loaded, a
# model's fast arcs took the slow corner's delays, which hides hold misses
# where the block is used. The environment names the view (lef or lib) and,
# for a timing model, the corner (slow or fast).
set top scx_top
set out $::env(BUILD_DIR)/$top
source $::env(BUILD_DIR)/tech/tech.tcl
file mkdir $out/views
set buffer_macro fakeregfile_128x64

if {$::env(VIEW) eq "lef"} {
    set_thread_count $::env(THREADS)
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

# TIMING MODEL IN STA
# The model is timed through the partitions' routed netlists and parasitics,
# one set for each copy, as flat timing is. Through the partition's views it
# was up to 43 ps optimistic in setup at the write ports (SS), whose scalar
# checks were made with an ideal input slew, and the clock tree paths came
# out wrong (see below). OpenROAD links the partition only as a block and
# can't annotate a copy by its path, so an OpenROAD session hands this file
# over to sta.
if {[info commands ::ord::get_db] ne ""} {
    exec sta -no_splash -exit [info script] >@ stdout 2>@ stderr
    exit
}

# LIBRARIES
# One corner: the cells, the beat buffer's and the partition's macros
# (typical views only) and the RVT buffers.
set corner $::env(CORNER)
foreach lib [concat $libs($corner) $driver_libs($corner)] { read_liberty $lib }
foreach macro [list fakeram_256x64 fakeregfile_64x64 $buffer_macro] {
    read_liberty $macro_dir(lib)/$macro.lib
}

# NETLISTS
set part_dir [file dirname $::env(PART_GDS)]
read_verilog $part_dir/6_final.v
read_verilog $out/6_final.v
link_design $top

# PARASITICS
read_spef $out/6_final.spef
foreach copy {u_part0 u_part1 u_part2 u_part3} { read_spef -path $copy $part_dir/6_final.spef }

# As in flat timing, more than 1,000 drivers without parasitics, or any
# annotated in part, means that a file was not applied.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood"
}
if {$unannotated > 1000 || $partial > 0} {
    error "parasitics not applied: $unannotated unannotated and $partial partially annotated drivers"
}

# CONSTRAINTS
# The functional SDC with the clock tree built, with two of its commands
# made empty while it is read, in both namespaces that a name can resolve
# to. write_timing_model counts an input's driving cell into every arc, and
# set_drive 0 does not take a set_driving_cell away (the clk tree paths came
# out 15 ps longer at FF with it). The output load stayed in the port
# drivers' reduced parasitics after write_timing_model had set the loads
# aside, and outputs came out up to 28 ps late.
set ::dropped 0
foreach name {set_driving_cell set_load} {
    foreach space {:: ::sta::} {
        proc $space$name {args} { incr ::dropped }
    }
}
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
if {!$::dropped} { error "no set_driving_cell or set_load was dropped from the SDC" }

set lib_file $out/views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

# CLOCK TREE PATHS
# write_timing_model picks the earliest and latest sink by its whole latency,
# a block's own clock_tree_path included, but writes only the part up to the
# sink's pin. Timed through the partition's views, the maximum stopped at a
# partition's pin (267.8 ps under a minimum of 281.4 ps at FF in
# release_1_1). Every sink is now a register or a macro without such a
# path, and a view whose maximum lies under its minimum is refused.
set fd [open $lib_file]
set lines [split [read $fd] \n]
close $fd
set tree {}
set pin ""
set kind ""
set edge ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set kind ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$kind ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
        dict set tree $pin $edge $kind $value
    }
}
if {![dict size $tree]} { error "no clock tree path in $lib_file" }
dict for {pin edges} $tree {
    dict for {edge paths} $edges {
        if {![dict exists $paths min] || ![dict exists $paths max]} { error "$pin lacks a $edge minimum or maximum clock tree path" }
        if {[dict get $paths max] < [dict get $paths min]} { error "$pin: $edge maximum clock tree path under its minimum" }
        puts "clock tree path $pin $edge: [dict get $paths min] to [dict get $paths max] ps"
    }
}
