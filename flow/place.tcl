# Global and detailed placement

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/3_pdn.odb
source $FASTROUTE_TCL
set_dont_use $DONT_USE_CELLS

# Place the cells
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

report_stage 4_place 1
write_stage 4_place
