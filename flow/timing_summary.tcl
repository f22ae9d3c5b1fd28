# worst setup and hold slack at each corner, and setup TNS over both, in ps
proc worst_slack {delay corner} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 }
    set worst ""
    foreach value [regexp -all -inline -- {-?[0-9]+\.[0-9]} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc timing_summary {stage} {
    set line [format "%s: setup_tns_ps %.1f" $stage [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    set scenes [expr {[info exists ::timing_scenes] ? $::timing_scenes : $::corners}]
    foreach scene $scenes {
        append line " $scene setup_wns_ps [worst_slack max $scene] hold_wns_ps [worst_slack min $scene]"
    }
    puts $line
    set summary [open $::env(BASE)/reports/timing_summary.txt a]
    puts $summary $line
    close $summary
}
