# Run by sta from the project's root, one corner a session. The environment
# names the corner, the top's view, the top's and the partition's build
# folders, the report and an optional case file that edits the view's figures
# after they are read. Exit 0 passes, 1 fails, 2 cannot run.
proc cannot_run {message} {
    puts "view compare: CANNOT RUN ($::corner) $message"
    exit 2
}

set corner $::env(VIEW_COMPARE_CORNER)
set view_lib $::env(VIEW_COMPARE_LIB)
set top_dir $::env(VIEW_COMPARE_TOP_DIR)
set part_dir $::env(VIEW_COMPARE_PART_DIR)
set report $::env(VIEW_COMPARE_REPORT)
set tech $::env(VIEW_COMPARE_TECH)
foreach input [list $view_lib $top_dir/6_final.v $top_dir/6_final.spef $part_dir/6_final.v $part_dir/6_final.spef $tech] {
    if {![file exists $input]} { cannot_run "no $input" }
}
source $tech

# The model gives an output pin the capacitance of the port's own net, and a
# table read there gives the arrival at the port without an outside load.
# Both sides are compared so, since the outside load only moves along the
# port driver's own table.
set output_load 0

# LIMIT
# The view is written from the same netlists, parasitics and SDC, so only
# rounding and the reading of the output tables at the pin's capacitance
# separate the two. On release_1_1's and release_1_2's layouts every group
# stayed within 0.1 ps at both corners. The limit of 2 ps is well under the
# 15 ps of the clock driver that the views once carried, the 28 to 43 ps by
# which the partition's views misjudged the write ports, and the 150 ps by
# which the clk tree path fell short.
set limit 2.0

# PORT GROUPS
set groups {
    stream_in  {clk {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}}
    stream_out {clk {s_axis_tready}}
    write_in   {clk {m*_axi_awready m*_axi_wready m*_axi_bvalid m*_axi_bresp[*]}}
    write_out  {clk {m*_axi_awvalid m*_axi_awaddr[*] m*_axi_wvalid m*_axi_wdata[*] m*_axi_wstrb[*] m*_axi_bready}}
    apb_in     {pclk {paddr[*] psel penable pwrite pwdata[*]}}
    apb_out    {pclk {prdata[*] pready pslverr irq}}
}

# VIEW
# Figures by key {pin kind clock edge}: setup and hold for inputs, c2q for
# outputs at the output load, tree_min and tree_max for clock pins.
proc interpolate {axis values x} {
    set n [llength $axis]
    if {$n != [llength $values] || $n == 0} { error "table of [llength $values] values on an axis of $n" }
    if {$n == 1} { return [lindex $values 0] }
    set i 0
    while {$i < $n - 2 && $x > [lindex $axis [expr {$i + 1}]]} { incr i }
    lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc numbers {text} { lmap value [split $text ,] { string trim $value } }

proc read_view {file load} {
    set fd [open $file]
    set lines [split [read $fd] \n]
    close $fd
    set view {}
    set capacitance 0
    set edge ""
    set pin ""
    set kind ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
            set capacitance 0
        } elseif {$kind eq "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set kind ""
            set related ""
            set sense positive_unate
            set axis {}
        } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {timing_sense : (\w+);} $line -> sense]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
            set kind [dict get {setup_rising setup hold_rising hold rising_edge c2q min_clock_tree_path tree_min
                max_clock_tree_path tree_max} $type]
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            set axis {}
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set edge ""
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
            set axis [numbers $text]
        } elseif {$kind ne "" && $edge ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
            if {[string match tree_* $kind]} {
                if {$sense ne "positive_unate"} continue
                set related $pin
            }
            set value [expr {[llength $axis] ? [interpolate $axis [numbers $text] [expr {$capacitance + $load}]] : [lindex [numbers $text] 0]}]
            dict set view [list $pin $kind $related $edge] $value
            set edge ""
        }
    }
    return $view
}

if {[catch {read_view $view_lib $output_load} view]} { cannot_run "$view_lib not understood: $view" }
if {![dict size $view]} { cannot_run "no arcs in $view_lib" }
if {[info exists ::env(VIEW_COMPARE_CASE)]} { source $::env(VIEW_COMPARE_CASE) }

# FLAT DESIGN
foreach lib [concat $libs($corner) $driver_libs($corner)] { read_liberty $lib }
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $macro_dir(lib)/$macro.lib
}
read_verilog $part_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design scx_top
read_spef $top_dir/6_final.spef
foreach copy {u_part0 u_part1 u_part2 u_part3} { read_spef -path $copy $part_dir/6_final.spef }

# As in flat timing, more than 1,000 drivers without parasitics, or any
# annotated in part, means that a file was not applied.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    cannot_run "parasitic annotation report not understood"
}
if {$unannotated > 1000 || $partial > 0} {
    cannot_run "parasitics not applied: $unannotated unannotated and $partial partially annotated drivers"
}

# CONSTRAINTS
# The functional SDC as write_timing_model sees it: clocks, case analysis and
# exceptions, without the port delays, loads and derates, which the model
# sets aside, and without the driving cells, which the views leave to the
# chip. Those commands are made empty while the SDC is read, in both
# namespaces that their names can resolve to, and restored after.
set skipped {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
namespace eval ::view_saved {}
foreach name $skipped {
    foreach space {:: ::sta::} {
        if {[info commands $space$name] eq ""} continue
        rename $space$name ::view_saved::[string map {:: _} $space]$name
        proc $space$name {args} {}
    }
}
set ::clock_tree_built 1
set failed [catch { read_sdc constraints/scx_top_func.sdc } message]
foreach name $skipped {
    foreach space {:: ::sta::} {
        set saved ::view_saved::[string map {:: _} $space]$name
        if {[info commands $saved] eq ""} continue
        rename $space$name {}
        rename $saved $space$name
    }
}
if {$failed} { cannot_run "constraints/scx_top_func.sdc: $message" }
set_propagated_clock [all_clocks]

# The model holds no uncertainty, so it is set to 0 here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# An unconnected port reads a slack of 0, so it is left out here as in the
# view.
proc connected {port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set edges [expr {[get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    set found [$edges has_next]
    $edges finish
    return $found
}

# Every port of a group is launched or captured at its clock's edge at 0.
# Slack at the port then gives the figures: a setup of period - slack, a
# hold of -slack, a latest output of period - slack and an earliest of
# slack.
set flat {}
set members {}
dict for {group entry} $groups {
    lassign $entry clock patterns
    set ports [get_ports $patterns]
    if {![llength $ports]} { cannot_run "no ports for $group" }
    dict set members $group [lmap port $ports { if {![connected $port]} continue; get_full_name $port }]
    if {[string match *_in $group]} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}
dict for {group entry} $groups {
    lassign $entry clock patterns
    set period [get_property [get_clocks $clock] period]
    foreach name [dict get $members $group] {
        set port [get_ports $name]
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            if {[string match *_in $group]} {
                if {[string is double -strict $late] && abs($late) < 1e6} { dict set flat [list $name setup $clock $edge] [expr {$period - $late}] }
                if {[string is double -strict $early] && abs($early) < 1e6} { dict set flat [list $name hold $clock $edge] [expr {-$early}] }
            } else {
                if {[string is double -strict $late] && abs($late) < 1e6} { dict set flat [list $name c2q $clock $edge] [expr {$period - $late}] }
                if {[string is double -strict $early] && abs($early) < 1e6} { dict set flat [list $name c2q_min $clock $edge] $early }
            }
        }
    }
}

# Clock pins: the earliest and latest register, the partitions' own included.
foreach clock {clk pclk} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 4
    set text [sta::redirect_string_end]
    set pair ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set pair [expr {$from eq $to ? $from : ""}]
        } elseif {$pair ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
            dict set flat [list $clock tree_min $clock $pair] $early
            dict set flat [list $clock tree_max $clock $pair] $late
            set pair ""
        }
    }
}
dict set members clocks {clk pclk}

# COMPARISON
set fd [open $report w]
puts $fd "corner $corner"
puts $fd "view $view_lib"
puts $fd "limit_ps $limit"
puts $fd [format "%-10s %-7s %8s  %-28s %-8s %-4s %9s %9s" group kind diff_ps port figure edge view_ps flat_ps]
set failures {}
set lines {}
foreach group [dict keys $members] {
    if {$group eq "clocks"} {
        set kinds {tree_min tree_max}
    } elseif {[string match *_in $group]} {
        set kinds {setup hold}
    } else {
        set kinds {c2q}
    }
    set worst {}
    set compared 0
    foreach name [dict get $members $group] {
        foreach kind $kinds {
            foreach edge {rise fall} {
                set clock [expr {$group eq "clocks" ? $name : [lindex [dict get $groups $group] 0]}]
                set key [list $name $kind $clock $edge]
                set in_view [dict exists $view $key]
                set in_flat [dict exists $flat $key]
                if {!$in_view && !$in_flat} continue
                if {$in_view != $in_flat} {
                    lappend failures "$group: $name $kind $edge only in the [expr {$in_view ? "view" : "flat run"}]"
                    continue
                }
                incr compared
                set a [dict get $view $key]
                set b [dict get $flat $key]
                set diff [expr {$a - $b}]
                if {![llength $worst] || abs($diff) > abs([lindex $worst 0])} { set worst [list $diff $name $kind $edge $a $b] }
            }
        }
    }
    if {!$compared} {
        lappend failures "$group: no figure to compare"
        continue
    }
    lassign $worst diff name kind edge a b
    puts $fd [format "%-10s %-7s %8.1f  %-28s %-8s %-4s %9.1f %9.1f" $group worst $diff $name $kind $edge $a $b]
    if {abs($diff) > $limit} { lappend failures "$group: $name $kind $edge differs by [format %.1f $diff] ps" }
}

# The view holds one clock-to-output for both analyses. How far the
# earliest output lies under it is shown, and not judged.
foreach group {stream_out write_out apb_out} {
    set gap {}
    foreach name [dict get $members $group] {
        foreach edge {rise fall} {
            set clock [lindex [dict get $groups $group] 0]
            set key [list $name c2q $clock $edge]
            set early [list $name c2q_min $clock $edge]
            if {![dict exists $view $key] || ![dict exists $flat $early]} continue
            set diff [expr {[dict get $view $key] - [dict get $flat $early]}]
            if {![llength $gap] || $diff > [lindex $gap 0]} { set gap [list $diff $name $edge] }
        }
    }
    if {[llength $gap]} { puts $fd [format "%-10s %-7s %8.1f  %-28s %-8s %-4s" $group c2q_min [lindex $gap 0] [lindex $gap 1] early [lindex $gap 2]] }
}
puts $fd "failures [llength $failures]"
foreach failure $failures { puts $fd "fail $failure" }
close $fd

if {[llength $failures]} {
    puts "view compare: FAIL ($corner) [lindex $failures 0]"
    exit 1
}
puts "view compare: PASS ($corner) every group within $limit ps"
exit 0
