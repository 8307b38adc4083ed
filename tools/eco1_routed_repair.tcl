# The router's own repair on extracted parasitics, in rounds that route and extract again.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64]
