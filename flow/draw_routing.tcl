# Routing picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $RESULTS_DIR/6_final.def

# Draw the wires without fill and supply straps
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.1 $REPORTS_DIR/6_final.png
