set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/route.odb
source flow/design.tcl
source flow/timing_summary.tcl
source flow/via_resistance.tcl
set reports $::env(BASE)/reports
file mkdir $reports

# The routed wires as sign-off extracts them, read before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks from the wires at hand. Read ahead of an
# estimate, it took another register, and hold at the ports read 8 ps apart from sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BASE)/route.spef
read_spef $::env(BASE)/route.spef
set ::clock_tree_built 1
source flow/modes.tcl
# again for the shift mode's scenes, which the modes add
read_spef $::env(BASE)/route.spef
timing_summary routed
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt

# Last setup and hold ends are repaired on the routed database, which is routed again around the new cells and
# extracted after each round. A round that loses is taken back.
set eco_hold_margin 3
set eco_setup_margin 2

# Case analysis holds scan_en constant in both modes, and a constant net shows no slew, so the slew of the
# scan_en tree as routed would go unseen. The repair runs with scan_en free, which also times the scan inputs
# in the functional mode, where their hold is that of the shift mode.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
source tools/routed_repair.tcl
set_mode func
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
timing_summary eco

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
write_db $::env(BASE)/eco.odb
