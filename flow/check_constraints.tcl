# A query that matches nothing only warns in the timer, so while the constraints are read each one fails instead.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {![llength $found]} {
            error "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}
try {
    read_sdc $::env(SDC)
} finally {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query {}
        rename loose_$query $query
    }
}

# unconstrained endpoints, ports without delays, unclocked registers, loops
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "constraints leave gaps"
}
puts "constraints: every query matches, check_setup is clean"
