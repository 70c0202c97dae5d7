# Repair on the routed database

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners $RESULTS_DIR/5_2_route.odb
set_propagated_clock [all_clocks]

# Time the inputs' hold FLOW_PORT_HOLD_MARGIN early
# The outside delays count from the register nearest the mean clock arrival,
# which sign-off picks at each corner alone and the flow over both corners,
# so sign-off read an input's hold at FF 6 ps worse than the flow in run 14.
# The margin is set here and not in the earlier stages, whose extra buffers
# moved the placement and cost 50 ps of setup at global route in run 15.
foreach {clock patterns} $FLOW_PORT_HOLD_PORTS {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$FLOW_PORT_HOLD_MARGIN}] [get_ports $patterns]
}

set_extraction_rules_file $RCX_RULES

# Time the routed wires before repair
extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_timing_summary $REPORTS_DIR/5_3_before_repair.rpt
puts [exec cat $REPORTS_DIR/5_3_before_repair.rpt]

# Repair setup, hold and limits on extracted parasitics, then route again
# The router's own repair loop is used where its hooks give one, since it
# extracts and routes again after each round and undoes rounds that lose.
if {[info procs pnr_repair_routed] ne ""} {
  pnr_repair_routed
} else {
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  extract_parasitics -for_timing -ext_model_file $RCX_RULES
}

# Report the repaired design
set timing $REPORTS_DIR/5_3_repair_timing.rpt
report_timing_summary $timing
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -digits 1 >> $timing
  report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -digits 1 >> $timing
}
report_path_limits $timing 10
check_antennas -report_file $REPORTS_DIR/5_3_repair_antenna.rpt
puts [exec cat $timing | head -2]

report_stage 5_3_repair 1
write_stage 5_3_repair
