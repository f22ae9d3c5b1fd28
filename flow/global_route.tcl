set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/cts.odb
source flow/design.tcl
set ::clock_tree_built 1
source flow/modes.tcl
source flow/timing_summary.tcl

# the platform's own reserve on every routing layer
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(BASE)/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
timing_summary global_route_before_repair

# repair on the routed estimate at both corners, then route the moved and new cells again
repair_timing -setup -setup_margin 0

# Hold is repaired on this estimate with 8 ps in hand, and 10 ps more at the SRAM inputs by an uncertainty on the
# macros' clock pins for this step alone, since extraction reads hold there up to 15 ps worse. The ECO stage mends
# what extraction finds. With 20 ps and 35 at the SRAMs this step took 12,800 hold buffers, and the routed cells
# stood at 49.2 % against 46.0 % with these margins.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold 18 $sram_clock_pins
repair_timing -hold -hold_margin 8
unset_clock_uncertainty -hold $sram_clock_pins

# Setup repair can remove the buffer that buffer_ports put behind an input and join its logic to the port net,
# and sign-off wants a buffer between every port and its logic. Such an input gets a buffer back at its pin. The
# clocks and the inputs under case analysis are left out, as buffer_ports leaves them.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach port [all_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|reg_clk|scan_en|test_mode|scan_in\[\d+\])$} [get_full_name $port]]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] <= [$die xMin]} {
        set x [expr {$x + 1.0}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set x [expr {$x - 1.0}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set y [expr {$y + 1.0}]
    } else {
        set y [expr {$y - 1.0}]
    }
    set name port_buffer_[regsub -all {\W} [get_full_name $port] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    puts "port buffer: [get_full_name $port] buffered again"
}

# Hold buffers on long nets broke the slew limit, and the clock gates' copies load the scan_en tree's nets.
source tools/repair_design.tcl
detailed_placement
check_placement
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
timing_summary global_route

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/route_hold.rpt
write_db $::env(BASE)/global_route.odb
