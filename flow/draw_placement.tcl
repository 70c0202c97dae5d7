# Placement picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $RESULTS_DIR/4_place.def

# Draw cells and macros without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution 0.2 $REPORTS_DIR/4_place.png
