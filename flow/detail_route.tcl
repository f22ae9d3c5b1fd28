set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/global_route.odb
source flow/design.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reports $::env(BASE)/reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $::env(BASE)/route.odb
