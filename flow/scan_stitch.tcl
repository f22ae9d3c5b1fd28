set block [ord::get_db_block]
set core_chains 7
set band_height [ord::microns_to_dbu 5.4]

proc clock_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_source [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [clock_source [$inst findITerm A]]
        }
        return "$master"
    }
    return ""
}

# a flop with an asynchronous clear takes its scan input on the AO22 that the swap put in front of D
proc scan_input {inst} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [$inst findITerm SI]
    }
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match scan_mux_* [[$iterm getInst] getName]]} {
                return [[$iterm getInst] findITerm B1]
            }
        }
    }
    return ""
}

set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
    set scan_pin [scan_input $inst]
    if {$scan_pin eq ""} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan flop [$inst getName] is clocked from '$source'"
    }
    set location [$inst getLocation]
    dict lappend flops $source [list $inst {*}$location $scan_pin]
}

proc snake {entries band_height} {
    set rows {}
    foreach entry $entries {
        dict lappend rows [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 1 [dict get $rows $band]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

# Chains 0 to 6 take the clk flops in seven slices of equal count from west to east, chain 7 the reg_clk flops.
# Each chain snakes north through its slice in bands, so that neighbours in a chain are neighbours on the die.
set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains $chain [snake [lrange $core_flops $first $last] $band_height]
}
lappend chains $core_chains [snake [dict get $flops reg_clk] $band_height]

# The scan outputs are tied low in the netlist. Each port leaves its tie net and takes the last QN of its chain.
set report [open $::env(BASE)/scan_chains.txt w]
dict for {chain members} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach entry $members {
        set inst [lindex $entry 0]
        [lindex $entry 3] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain [$inst getName]"
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $members] flops"
}
close $report
