# Timing repair on the extracted routes

# Repair setup, hold and the limits on extracted wires, routing and extracting again after each round. Hold pads
# only the ends under the 5 ps margin, as on global routes.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -hold_args {-hold_missed_only} -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
