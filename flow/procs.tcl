# Procedures shared by the partition's and the top's stages. Each level's
# common script sets the lists and paths that they read: out, corners, the
# cell lists of the technology set-up, and restrict_cells.

# CONSTRAINTS
# A pattern that matches nothing is only a warning in OpenSTA, so the stage
# stops on any warning while the SDC is read.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch { uplevel #0 [list read_sdc $sdc] } message]
    set report [utl::teeStringEnd]
    if {$failed} { error "$sdc: $message" }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $report]
    if {[llength $warnings]} { error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]" }
}

# CELL RULES
# Every cell comes from the technology set-up's lists, with the delay cells
# allowed only as listed hold buffers, and every cell that the clock passes
# through is on the clock list. Taps, fill and decap carry no logic and are
# not judged here.
proc physical_only {master} {
    expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc clock_network_insts {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} { lappend nets [$bterm getNet] }
        }
    }
    set found {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ([string match {SDF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} continue
                if {[string match {DFF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} continue
                dict set found [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

proc cell_rule_failures {} {
    global dont_use hold_cells clock_cells
    set failures {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        set name [$master getName]
        if {$name in $dont_use} { lappend failures "[$inst getName] is $name, which is barred" }
        if {[string match HB* $name] && $name ni $hold_cells} { lappend failures "[$inst getName] is $name, not a listed hold buffer" }
    }
    foreach inst [clock_network_insts] {
        set name [[$inst getMaster] getName]
        if {$name ni $clock_cells} { lappend failures "[$inst getName] on a clock net is $name, not a clock cell" }
    }
    return $failures
}

# STAGE RULES
# A stage stops when SLVT exceeds its share or a cell breaks the lists.
proc check_stage_rules {stage} {
    global out slvt_share_limit
    set fd [open $out/reports/$stage.txt]
    regexp {slvt_pct (\S+)} [read $fd] -> slvt
    close $fd
    if {$slvt > $slvt_share_limit} { error "SLVT cells are $slvt% of all, over $slvt_share_limit%" }
    set failures [cell_rule_failures]
    set fd [open $out/reports/$stage.txt a]
    puts $fd "cell_rule_failures [llength $failures]"
    close $fd
    if {[llength $failures]} { error "[llength $failures] cells break the lists, the first: [lindex $failures 0]" }
}

# HOLD BUFFERS
# Hold is repaired with the listed hold buffers alone. The delay cells are
# freed for the repair only, and every other buffer is barred meanwhile.
proc with_hold_buffers {script} {
    global hold_cells dont_use hold_only
    set others {}
    foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
        set name [get_name $cell]
        if {$name ni $hold_cells && $name ni $dont_use && $name ni $hold_only} { lappend others $name }
    }
    set others [lsort -unique $others]
    foreach name $hold_cells { unset_dont_use [get_lib_cells */$name] }
    foreach name $others { set_dont_use [get_lib_cells */$name] }
    set failed [catch { uplevel 1 $script } message]
    foreach name $others { unset_dont_use [get_lib_cells */$name] }
    restrict_cells
    if {$failed} { error $message }
}

# GLOBAL ROUTE
# Runs global_route and returns the total overflow from its congestion
# report. A run that prints no report stops the stage.
proc route_globally {args} {
    utl::teeStringBegin
    set failed [catch { global_route -verbose {*}$args } message]
    set report [utl::teeStringEnd]
    if {$failed} { error $message }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $report -> overflow]} {
        error "global_route printed no congestion report"
    }
    return $overflow
}

# FILL
# The kit's decap and filler cells in every flavour in use, widest first,
# because a gap takes the implant of the cells beside it. They go in before
# detailed routing, since the decap's first metal would clash with wires laid
# before it. The fillers go in with them, because the decap cells, all an
# even number of sites wide, leave the odd gaps open.
set fill_cells {}
foreach tag $flavour_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${name}_ASAP7_75t_$tag }
}

# EXTRACTION
# OpenRCX with the kit's one rule set, which serves every corner. The SPEF is
# written once and read back for each corner.
proc extract_and_read {spef} {
    global layer_rc_script corners
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file [file join [file dirname $layer_rc_script] rcx_patterns.rules]
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
}

# CLOCK ARRIVALS
# Latencies are taken as the port budgets count them, midway between early
# and late at the register's active edge, by the procedure that the SDC reads.
# Port registers start a path to an output or end one from an input. The
# clock and the scan enable are left out, since every sign-off mode holds the
# scan enable constant.
proc port_register_pins {} {
    global scan_enable macros
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $macros} continue
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name eq $scan_enable || [llength [get_clocks -quiet $name]] || [sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
        lappend inputs $port
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $inst]} { dict set found $inst [dict get $clock_pins $inst] }
    }
    return [dict values $found]
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] }
    }
    return $pins
}

proc report_clock_tree {stage} {
    global out port_skew_window
    set fd [open $out/reports/${stage}_clock.txt w]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set ports [port_register_pins]
    set outside {}
    # The core clock's lines carry no prefix, every other clock's its name.
    dict for {clock latencies} $all {
        set prefix [expr {$clock eq "clk" ? "" : "${clock}_"}]
        foreach corner [lsort -unique [concat {*}[lmap {pin corners} $latencies { dict keys $corners }]]] {
            set times {}
            dict for {pin corners} $latencies { lappend times [expr {1e12 * [dict get $corners $corner]}] }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $fd "${prefix}clock_latency_ps_$corner [format %.1f $low] [format %.1f $mean] [format %.1f $high]"
            puts $fd "${prefix}clock_skew_ps_$corner [format %.1f [expr {$high - $low}]]"
            set worst 0
            set worst_pin ""
            foreach pin $ports {
                if {![dict exists $latencies $pin $corner]} continue
                set offset [expr {1e12 * [dict get $latencies $pin $corner] - $mean}]
                if {abs($offset) > abs($worst)} { set worst $offset; set worst_pin [get_full_name $pin] }
                if {abs($offset) > $port_skew_window} { dict lappend outside [get_full_name $pin] $corner [format %.1f $offset] }
            }
            puts $fd "${prefix}port_offset_ps_$corner [format %.1f $worst] $worst_pin"
            foreach pin [macro_clock_pins] {
                set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                if {[dict exists $arrival $clock $corner]} {
                    puts $fd "${prefix}macro_latency_ps_$corner [get_full_name $pin] [format %.1f [expr {1e12 * [dict get $arrival $clock $corner]}]]"
                }
            }
        }
    }
    puts $fd "port_registers [llength $ports]"
    puts $fd "port_registers_outside [dict size $outside]"
    dict for {pin offsets} $outside { puts $fd "outside $pin $offsets" }
    close $fd
    return $outside
}

# BLOCKS UNDER THE ROUTE
# The global router blocks every routing layer over a hardened block, whatever
# the block's abstract obstructs. The masters named in routed_over are taken
# as plain cells while the router builds its grid, so that they block only
# what their abstracts obstruct, and are blocks again before anything else
# reads them.
proc with_blocks_as_cells {script} {
    global routed_over
    set masters [lmap name $routed_over { [ord::get_db] findMaster $name }]
    foreach master $masters { $master setType CORE }
    set failed [catch { uplevel 1 $script } result]
    foreach master $masters { $master setType BLOCK }
    if {$failed} { error $result }
    return $result
}

# CLOCK TREE CELLS
# Every clock buffer that drives a clock net is held while the tree stage
# repairs timing. The repair otherwise swapped the root buffer to SLVT, off
# the clock list. Clock gates stay free, since a held gate stops the repair
# from buffering the scan enable, and the hold is taken off again before the
# supplies are connected, which skip held cells.
proc hold_clock_tree {held} {
    global clock_buffers
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $clock_buffers} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                $inst setDoNotTouch $held
                incr count
                break
            }
        }
    }
    puts "clock tree: $count cells [expr {$held ? "held" : "released"}]"
}
