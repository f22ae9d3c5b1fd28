set sdc_mode shift
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# The tester shifts with scan_en high and test_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/electrical.sdc
source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/register_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/crossings.sdc
