# macros: placed, fixed, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            break
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    puts [join $faults "\n"]
    error "illegal macros"
}
puts "macros: [llength $macros] placed and legal"

# supplies: every cell pin on its net, and the grid whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    error "$open supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "supplies: every supply pin connected, grid whole"
