# trunk_nets: the clock trunk's nets, from flow/clock_tree.tcl
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
