# Fill and final database

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners $RESULTS_DIR/5_3_repair.odb
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

report_stage 6_final
write_stage 6_final
write_verilog $RESULTS_DIR/6_final.v
