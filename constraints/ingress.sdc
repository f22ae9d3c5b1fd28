source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ingress from the DMA
set descriptor {}
for {set bit 0} {$bit < 40} {incr bit} {
    lappend descriptor "in_tdesc\[$bit\]"
}
set ingress_inputs [get_ports [list {in_tdata[*]} {in_tpar[*]} {in_tkeep[*]} in_tlast in_tvalid {*}$descriptor]]
set_input_delay {*}$core_clock -max 450 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 450 [get_ports in_tready]
set_output_delay {*}$core_clock -min 0 [get_ports in_tready]

# Descriptor bits 40 to 63 are reserved and drive nothing. Timed against a reference pin behind the clock tree, a
# port without loads counts as an unconstrained endpoint of its own, so these bits take the clock alone.
set reserved {}
for {set bit 40} {$bit < 64} {incr bit} {
    lappend reserved "in_tdesc\[$bit\]"
}
set_input_delay -clock clk -max 450 [get_ports $reserved]
set_input_delay -clock clk -min 0 [get_ports $reserved]
