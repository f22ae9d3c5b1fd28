# The technology LEF gives the cuts no resistance, so extraction would count every via as a short and read the
# routed timing a few picoseconds apart from sign-off's. Each cut takes the platform's own via value.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
