# A hand-off SDC read alone, in a session that has neither the sign-off helper nor the flow's variables, must time
# the routed block as the project's constraints do.
set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/final.odb
read_spef $::env(BASE)/final.spef
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(BASE)/final.spef
source flow/port_slacks.tcl
set mode $::env(MODE)
set written $::env(BASE)/reports/sdc_handoff_$mode.txt
port_slacks $written

set expected [split [string trim [read [open $::env(BASE)/reports/sdc_project_$mode.txt]]] \n]
set found [split [string trim [read [open $written]]] \n]
set misses 0
if {[llength $expected] != [llength $found]} {
    puts "MISS: [llength $found] slack lines against [llength $expected]"
    incr misses
}
foreach want $expected have $found {
    lassign $want corner delay name slack
    lassign $have other_corner other_delay other_name other_slack
    if {"$corner $delay $name" ne "$other_corner $other_delay $other_name"} {
        puts "MISS: line '$have' against '$want'"
        incr misses
    } elseif {$slack ne $other_slack && ($slack eq "none" || $other_slack eq "none" || abs($slack - $other_slack) > 0.05)} {
        if {$misses < 10} {
            puts "MISS: $corner $delay $name slack $other_slack, $slack with the project's constraints"
        }
        incr misses
    }
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        puts "MISS: clock [get_name $clock] is ideal"
        incr misses
    }
}
puts "handoff sdc $mode: [llength $found] slacks, $misses differ"
if {$misses} {
    exit 1
}
