source flow/platform.tcl
read_db $::env(BASE)/global.odb
source flow/design.tcl
source flow/check_constraints.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
source flow/check_layout.tcl

write_db $::env(BASE)/place.odb
write_def $::env(BASE)/place.def
write_verilog $::env(BASE)/place.v

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set reports $::env(BASE)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/place_hold.rpt
set summary [open $reports/place_summary.txt w]
foreach clock {clk reg_clk} {
    set ends [all_registers -data_pins -clock $clock]
    set worst 1e30
    set total 0.0
    foreach pin [get_pins $ends] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f" $clock $worst $total]
}
puts $summary [format "all setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $summary
puts [read [open $reports/place_summary.txt]]
