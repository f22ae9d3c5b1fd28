name,figure,value
tx_gso-base,bench_header_latency,8
tx_gso-base,bench_segment_cycles,25
tx_gso-base,cell_area_um2,11586
tx_gso-base,core_area_um2,40463.8
tx_gso-base,die_area_um2,42270.8
tx_gso-base,excepted_endpoints,450
tx_gso-base,exceptions,12
tx_gso-base,hold_slack_ns,0.004163
tx_gso-base,max_delays_ns,1
tx_gso-base,period_ns,1
tx_gso-base,power_mw,144.704
tx_gso-base,setup_slack_ns,0.008617
tx_gso-base,synth_cells,61458
tx_gso-base,timed_endpoints,57971
tx_gso-base,wire_length_um,847214
tx_gso-final,bench_header_latency,8
tx_gso-final,bench_segment_cycles,25
tx_gso-final,cell_area_um2,12310.3
tx_gso-final,core_area_um2,40463.8
tx_gso-final,die_area_um2,42270.8
tx_gso-final,excepted_endpoints,450
tx_gso-final,exceptions,12
tx_gso-final,hold_slack_ns,0.005769
tx_gso-final,max_delays_ns,1
tx_gso-final,period_ns,1
tx_gso-final,power_mw,148.306
tx_gso-final,setup_slack_ns,0.012518
tx_gso-final,synth_cells,67900
tx_gso-final,timed_endpoints,58951
tx_gso-final,wire_length_um,890669
