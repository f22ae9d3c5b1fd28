# One mode's constraints as sign-off reads them on the routed block, written out whole: propagated clocks, and every
# port budget against the reference pin that the mean clock arrival resolves to on these wires.
set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/final.odb
read_spef $::env(BASE)/final.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
read_spef $::env(BASE)/final.spef
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
source flow/port_slacks.tcl
port_slacks $::env(BASE)/reports/sdc_project_$::env(MODE).txt
