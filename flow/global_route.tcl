set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/cts.odb
source flow/design.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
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
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
timing_summary global_route

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/route_hold.rpt
write_db $::env(BASE)/global_route.odb
