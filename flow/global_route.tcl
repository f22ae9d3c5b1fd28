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

# Hold at the fast corner came out up to 15 ps worse once extracted than on this estimate, and up to 25 ps worse
# at the SRAM inputs, so the repair aims 20 ps over the limit, and 25 ps more at the SRAM inputs by an
# uncertainty on the macros' clock pins for this step alone.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold 35 $sram_clock_pins
repair_timing -hold -hold_margin 20
unset_clock_uncertainty -hold $sram_clock_pins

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
