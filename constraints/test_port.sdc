source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# scan chains 0 to 6 on clk, chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]
