source flow/common.tcl
read_db $out/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps cross the whole core,
# macros too, and M6 is exposed for the level above.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins run along M4, so the M5 straps above them take vias
# down to M4. The rails stop at the macro halo.
# A counter macro is 8.36 um wide and draws about 4.4 mW at 1.25 ns, more than
# one or two straps of the core's 5.4 um pitch carry within the partition's
# 1.0% drop share. Its own grid puts a pair of M5 straps every 1.08 um across
# it, joined to its M4 pins and to the core's M6 straps.
define_pdn_grid -name counters -voltage_domains CORE -macro -cells $counter_macro \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid counters -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid counters -layers {M4 M5}
add_pdn_connect -grid counters -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} { error "[llength $unconnected] supply pins are unconnected, the first [lindex $unconnected 0]" }

write_db $out/4_pdn.odb
