name,figure,value
tx_gso-base,bench_header_latency,8
tx_gso-base,bench_segment_cycles,25
tx_gso-base,cell_area_um2,12163.7
tx_gso-base,core_area_um2,38698.4
tx_gso-base,die_area_um2,40463.8
tx_gso-base,excepted_endpoints,378
tx_gso-base,exceptions,12
tx_gso-base,hold_slack_ns,-0.002725
tx_gso-base,max_delays_ns,1
tx_gso-base,period_ns,1
tx_gso-base,power_mw,146.084
tx_gso-base,setup_slack_ns,0.015027
tx_gso-base,synth_cells,61282
tx_gso-base,timed_endpoints,57815
tx_gso-base,wire_length_um,859369
