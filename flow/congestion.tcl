source flow/platform.tcl
read_db $::env(BASE)/place.odb
source flow/design.tcl

# the platform's own reserve on every routing layer
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(BASE)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
write_guides $::env(BASE)/route.guide
