# Router hooks for the flow stages

# Aim the repairs at the sign-off reading of timing
proc pnr_after_constraints {} {
  set_opt_config -effort high
}

# Repair the routed design in rounds of extraction, repair and routing
proc pnr_repair_routed {} {
  repair_routed_timing -rounds $::ROUTED_REPAIR_ROUNDS -hold_margin $::ROUTED_HOLD_MARGIN \
    -extract_args [list -ext_model_file $::RCX_RULES] \
    -route_args [list -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER]
}

# Even out the clock trees
proc pnr_after_clock_tree {} {
  repair_clock_tree -max_skew $::CTS_MAX_SKEW -rounds 2
}
