# KIT LIBERTY
# The cell and macro views that sign-off reads at each corner, from the kit
# itself. The kit holds two fast SIMPLE RVT files, so every file is named by
# its date.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's cells give output ports timing groups that the reader warns
# about. Sign-off silences the same message.
suppress_msg 1212

foreach threshold {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set matches [glob -nocomplain $nldm/asap7sc7p5t_${group}_${threshold}_${kit_corner}_nldm_$date.lib*]
        if {[llength $matches] != 1} { error "no single kit Liberty for $group $threshold $kit_corner in $nldm" }
        read_liberty [lindex $matches 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}
