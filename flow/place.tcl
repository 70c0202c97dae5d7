# Global and detailed placement

source [file join [file dirname [info script]] corners.tcl]

load_corners $RESULTS_DIR/4_1_stitch.odb

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Place the cells for timing at the slow corner
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED
estimate_parasitics -placement

# Repair limits, then setup
repair_design
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing and what limits the worst paths
set timing $REPORTS_DIR/4_place_timing.rpt
report_timing_summary $timing
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 4 \
    -fields {capacitance slew fanout} -digits 1 >> $timing
}
report_path_limits $timing 10
puts [exec cat $REPORTS_DIR/4_place_timing.rpt | head -2]

report_stage 4_place 1
write_stage 4_place
write_verilog $RESULTS_DIR/4_place.v
