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
setting HANDOFF_LAYOUT $RESULTS_DIR/6_final.odb
read_db $HANDOFF_LAYOUT
set ::clock_tree_built 1

# Extract the routed wires
# The timer sees an extraction only once its SPEF is read back, so the file is
# read in before the constraints, whose port delays follow the clock tree.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/isu_slice_$corner.spef
read_spef $out_dir/isu_slice_$corner.spef

# Drop the port drivers from the timing view, since the top level gives its own
# A driving cell cannot be unset once read, and it hides set_drive, so the view
# reads a copy of the functional constraints without set_driving_cell.
set work_dir $RESULTS_DIR/views
file mkdir $work_dir
set source [open $SDC_FILE]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set view_sdc $work_dir/isu_slice_func_undriven_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name isu_slice_$corner $out_dir/isu_slice_$corner.lib

# Write the views that do not depend on the corner once, and the constraints of
# both modes as the block was closed, drivers included
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/isu_slice.lef
  write_verilog $out_dir/isu_slice.v
  setting SHIFT_SDC_FILE $ROOT_DIR/constraints/${DESIGN_NAME}_shift.sdc
  foreach {mode sdc} [list func $SDC_FILE shift $SHIFT_SDC_FILE] {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out_dir/isu_slice_$mode.sdc
  }
}
