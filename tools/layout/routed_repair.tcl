# Setup and hold on extracted wires, routing each round's repairs in place
lassign [split $route_layers -] bottom_layer top_layer
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
