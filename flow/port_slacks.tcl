# worst setup and hold slack from every input and to every output at each corner, and over every endpoint
proc port_slacks {file} {
    set out [open $file w]
    puts $out [format "all max worst %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $out [format "all min worst %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set ports {}
    foreach port [all_inputs] {
        lappend ports [list from [get_full_name $port]]
    }
    foreach port [all_outputs] {
        lappend ports [list to [get_full_name $port]]
    }
    foreach corner $::corners {
        foreach delay {max min} {
            foreach entry [lsort -dictionary -index 1 $ports] {
                lassign $entry side name
                with_output_to_variable text {
                    report_checks -path_delay $delay -scenes $corner -$side [get_ports $name] -format slack_only -digits 3
                }
                set slack [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
                puts $out "$corner $delay $name [expr {[llength $slack] ? [lindex $slack 0] : {none}}]"
            }
        }
    }
    close $out
}
