source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# egress to the MAC
set egress_outputs [get_ports {out_tdata[*] out_tpar[*] out_tkeep[*] out_tlast out_tvalid}]
set_output_delay {*}$core_clock -max 400 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_input_delay {*}$core_clock -max 400 [get_ports out_tready]
set_input_delay {*}$core_clock -min 0 [get_ports out_tready]
