# Repair on extracted wires in rounds, each routed and extracted again and undone where it loses. The margins
# leave room for the fill that follows and for sign-off's own extraction.
repair_routed_timing -setup_margin 5 -hold_margin 3 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
