set corners {slow fast}
source flow/platform.tcl
read_db $::env(CLOCK_DB)
source flow/design.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![info exists ::env(CLOCK_SPEF)]} {
    estimate_parasitics -placement
}

set insertion_limit 350.0
set skew_limit 80.0
set port_limit 40.0

# arrival of the rising edge, midway between early and late, and the late arrival alone, in ps
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    list [expr {($early + $late) / 2}] $late
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
            continue
        }
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin]} {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    dict values $found
}

set sinks [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set ingress [register_clock_pins [concat \
    [get_fanout -from [get_ports {in_tdata[*] in_tpar[*] in_tkeep[*] in_tlast in_tvalid in_tdesc[*]}] -endpoints_only] \
    [get_fanin -to [get_ports in_tready] -startpoints_only]]]
set egress [register_clock_pins [concat \
    [get_fanin -to [get_ports {out_tdata[*] out_tpar[*] out_tkeep[*] out_tlast out_tvalid}] -startpoints_only] \
    [get_fanout -from [get_ports out_tready] -endpoints_only]]]
if {[llength $sinks] < 1000 || ![llength $ingress] || ![llength $egress]} {
    error "clock report: [llength $sinks] sinks, [llength $ingress] ingress and [llength $egress] egress registers"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set misses 0
set report [open $::env(CLOCK_REPORT) w]
foreach corner $corners {
    set middle {}
    set latest 0.0
    set latest_pin ""
    foreach pin $sinks {
        lassign [arrival $pin $corner] time late
        dict set middle [get_full_name $pin] $time
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
    }
    set times [dict values $middle]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set lines [list [format "%s insertion_ps %.1f (%s)" $corner $latest $latest_pin] \
        [format "%s skew_ps %.1f over %d sinks" $corner $skew [llength $times]]]
    if {$corner eq "slow" && $latest > $insertion_limit} {
        lappend lines "MISS $corner insertion delay over $insertion_limit ps"
        incr misses
    }
    if {$skew > $skew_limit} {
        lappend lines "MISS $corner skew over $skew_limit ps"
        incr misses
    }

    # port registers against the mean of their own group and of both groups
    set ports {}
    foreach {group pins} [list ingress $ingress egress $egress] {
        set times {}
        foreach pin $pins {
            if {[dict exists $middle [get_full_name $pin]]} {
                lappend times [dict get $middle [get_full_name $pin]]
            }
        }
        dict set ports $group $times
    }
    set all_mean [mean [concat {*}[dict values $ports]]]
    foreach group {ingress egress} {
        set times [dict get $ports $group]
        set group_mean [mean $times]
        set from_group [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $group_mean)}}]]
        set from_all [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $all_mean)}}]]
        lappend lines [format "%s %s registers %d mean_ps %.1f from_group_mean_ps %.1f from_port_mean_ps %.1f" \
            $corner $group [llength $times] $group_mean $from_group $from_all]
        if {max($from_group, $from_all) > $port_limit} {
            lappend lines "MISS $corner $group registers over $port_limit ps from a mean"
            incr misses
        }
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
}
close $report
if {$misses} {
    error "clock report: $misses misses"
}
puts "clock report: every figure met"
