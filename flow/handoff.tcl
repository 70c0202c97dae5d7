# Hand-off views of the routed block

source [file join [file dirname [info script]] load.tcl]

set corner $::env(HANDOFF_CORNER)
set out_dir $RESULTS_DIR/handoff
file mkdir $out_dir

# Load one corner alone, so that the timing view carries that corner's delays
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib $LIB_FILES {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1

# Extract the routed wires
# The timer sees an extraction only once its SPEF is read back, so the file is
# read in before the constraints, whose port delays follow the clock tree.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/isu_slice_$corner.spef
read_spef $out_dir/isu_slice_$corner.spef
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Drop the port drivers from the view, since the top level gives its own
set_drive 0 [all_inputs]

# Write the timing view, and the views that do not depend on the corner once
write_timing_model -library_name isu_slice_$corner $out_dir/isu_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/isu_slice.lef
  write_verilog $out_dir/isu_slice.v
  write_sdc $out_dir/isu_slice.sdc
}
