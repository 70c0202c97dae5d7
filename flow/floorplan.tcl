# Floorplan: outline, macros and pins

source [file join [file dirname [info script]] load.tcl]

load_libraries
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_sdc $SDC_FILE

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set work_dir $RESULTS_DIR/floorplan
file mkdir $work_dir $REPORTS_DIR

# Write the settings that the plan scripts read
proc json_list {items} {
  return "\[[join [lmap item $items {string cat \" $item \"}] {, }]\]"
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set groups {}
foreach {group patterns} $LOGIC_GROUPS {
  lappend groups "\"$group\": [json_list $patterns]"
}
set corners {}
foreach {corner members} $BANK_CORNERS {
  lappend corners "\"$corner\": [json_list $members]"
}
set pin_steps {}
foreach {edge steps} $PIN_STEPS {
  lappend pin_steps "\"$edge\": {[join [lmap {layer step} $steps {format {"%s": %s} $layer $step}] {, }]}"
}
set settings [open $work_dir/settings.json w]
puts $settings "{
 \"site\": \"$PLACE_SITE\",
 \"site_width\": [expr {[$site getWidth] / $dbu}],
 \"row_height\": [expr {[$site getHeight] / $dbu}],
 \"macro_track_step\": 0.048,
 \"core_utilization\": $CORE_UTILIZATION,
 \"core_aspect_ratio\": $CORE_ASPECT_RATIO,
 \"core_cell_area\": $CORE_CELL_AREA,
 \"placed_area_factor\": $PLACED_AREA_FACTOR,
 \"macro_gap\": $MACRO_GAP,
 \"core_margin\": $CORE_MARGIN,
 \"macro_masters\": [json_list $MACRO_MASTERS],
 \"bank_pattern\": \"[string map {\\ \\\\} $BANK_PATTERN]\",
 \"const_pattern\": \"$CONST_PATTERN\",
 \"bank_columns\": [json_list $BANK_COLUMNS],
 \"mirrored_columns\": [json_list $MIRRORED_COLUMNS],
 \"macro_halo\": $MACRO_HALO,
 \"min_row_width\": $MIN_ROW_WIDTH,
 \"logic_groups\": {[join $groups {, }]},
 \"bank_corners\": {[join $corners {, }]},
 \"pin_steps\": {[join $pin_steps {, }]},
 \"pin_over_macros\": {[join [lmap {edge layers} $PIN_OVER_MACROS {format {"%s": %s} $edge [json_list $layers]}] {, }]},
 \"pin_layer_top\": \"$PIN_LAYER_TOP\",
 \"pin_step_top\": $PIN_STEP_TOP,
 \"pin_macro_clearance\": $PIN_MACRO_CLEARANCE,
 \"pin_strap_clearance\": $PIN_STRAP_CLEARANCE,
 \"side_tracks\": {\"M4\": \[0.012, 0.048\], \"M6\": \[0.016, 0.064\]},
 \"top_tracks\": {\"M5\": \[0.012, 0.048\]},
 \"m6_first_vdd\": $PDN_M6_FIRST_VDD,
 \"m6_strap_pitch\": $PDN_M6_PITCH,
 \"m6_vss_offset\": $PDN_M6_VSS_OFFSET,
 \"m6_strap_width\": $PDN_M6_WIDTH,
 \"m6_pin_width\": 0.032
}"
close $settings

# List the cells and their nets
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [string map {\\ ""} [get_full_name $register]] 1
}
set cells [open $work_dir/cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getId]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$net getId]
    }
  }
  set name [$inst getName]
  puts $cells [join [list $name [$master getName] [$master isBlock] \
    [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
    [dict exists $registers [string map {\\ ""} $name]] [join $outputs ,] [join $inputs ,]] "\t"]
}
close $cells

set ports [open $work_dir/ports.tsv w]
foreach bterm [$block getBTerms] {
  puts $ports "[$bterm getName]\t[$bterm getIoType]"
}
close $ports

# Plan the outline and place the macros
exec $PYTHON $FLOW_DIR/plan_floorplan.py --cells $work_dir/cells.tsv --settings $work_dir/settings.json \
  --tcl $work_dir/plan.tcl --json $work_dir/plan.json --report $REPORTS_DIR/2_floorplan_plan.rpt >@ stdout
source $work_dir/plan.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Make tracks
source $MAKE_TRACKS

# Place the pins
exec $PYTHON $FLOW_DIR/plan_pins.py --plan $work_dir/plan.json --ports $work_dir/ports.tsv \
  --settings $work_dir/settings.json --tcl $work_dir/pins.tcl >@ stdout
source $work_dir/pins.tcl

report_stage 2_floorplan
write_stage 2_floorplan
