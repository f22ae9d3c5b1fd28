set sdc_mode func
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# Scan shift and the reset synchronizer bypass serve test only, so both controls are held low in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan inputs are held low in use. A false path from them would leave the first SI pin of each chain untimed.
set_case_analysis 0 [get_ports {scan_in[*]}]

source $sdc_dir/electrical.sdc
source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/register_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/crossings.sdc

# The chains shift only in the shift mode, with scan_en high, so the scan outputs carry nothing in use.
set_false_path -to [get_ports {scan_out[*]}]
