set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/final.odb
source flow/design.tcl
source flow/timing_summary.tcl
source flow/via_resistance.tcl

# The kit has one set of extraction rules, so both corners read the same wires. They are read ahead of the
# constraints, whose port budgets count from the mean clock arrival on the wires at hand.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BASE)/final.spef
read_spef $::env(BASE)/final.spef
set ::clock_tree_built 1
source flow/modes.tcl
read_spef $::env(BASE)/final.spef
timing_summary extracted
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BASE)/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(BASE)/reports/final_hold.rpt
