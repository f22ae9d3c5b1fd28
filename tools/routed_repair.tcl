# routed repair rounds: repair, route the changed nets, extract again, undo a round that loses
repair_routed_timing -rounds 4 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -skip_layers
