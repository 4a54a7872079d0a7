repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules] \
    -hold_args -hold_missed_only -design_args -case_ports \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
