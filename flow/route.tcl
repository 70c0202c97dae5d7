# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners $RESULTS_DIR/5_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route globally
# The route fails on overflow, so detailed routing never starts on one, and
# the congestion map is written either way.
global_route -congestion_report_file $REPORTS_DIR/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Repair limits and timing on the global routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set timing $REPORTS_DIR/5_1_grt_timing.rpt
report_timing_summary $timing
report_path_limits $timing 10
puts [exec cat $timing | head -2]
report_stage 5_1_grt 1
write_stage 5_1_grt

# Stop short of detailed routing on timing far off
if {[worst_slack -max -corner slow] < -$ROUTE_MAX_SETUP_MISS || [worst_slack -min -corner fast] < -$ROUTE_MAX_HOLD_MISS} {
  error "route: timing after global routing is too far off to route in detail"
}

# Route in detail on M2 to M7
# The router keeps off M1, as in the kit's own flow: its M1 patches beside a
# cell's V0 widen the M1 there, which the deck forbids (V0.M1.AUX.3).
detailed_route -output_drc $REPORTS_DIR/5_2_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
check_antennas -report_file $REPORTS_DIR/5_2_route_antenna.rpt

report_stage 5_2_route
write_stage 5_2_route
