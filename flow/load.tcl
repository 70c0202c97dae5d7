# Libraries and design loading

source [file join [file dirname [info script]] settings.tcl]

# Read the router's own hooks, which the make include names
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Apply the flow-only targets on top of the constraints
proc apply_flow_targets {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay $::FLOW_SCAN_ENABLE_DELAY -clock clk [get_ports scan_en]
  set_max_transition $::FLOW_MAX_TRANSITION [current_design]
  # Check hold from rst_n, which scan shift times into the reset synchronizer
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_input_delay -min 0 -clock clk [get_ports rst_n]
  if {[info procs pnr_after_constraints] ne ""} {
    pnr_after_constraints
  }
}

proc load_libraries {} {
  read_lef $::TECH_LEF
  foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib $::LIB_FILES {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  load_libraries
  read_db $odb
  read_sdc $::SDC_FILE
  apply_flow_targets
  source $::SET_RC_TCL
}

proc write_stage {name} {
  file mkdir $::RESULTS_DIR
  write_db $::RESULTS_DIR/$name.odb
  write_def $::RESULTS_DIR/$name.def
}

proc report_stage {name {timing 0}} {
  file mkdir $::REPORTS_DIR
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Count cells and area by kind
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "MACRO" : [$master getType]}]
    dict incr counts $kind
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[dict exists $areas $kind]} {
      set area [expr {$area + [dict get $areas $kind]}]
    }
    dict set areas $kind $area
  }
  set used 0.0
  dict for {kind area} $areas {
    set used [expr {$used + $area}]
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

  # Write the report
  set report [open $::REPORTS_DIR/$name.rpt w]
  puts $report $name
  puts $report [format "die          %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  puts $report [format "core         %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
  puts $report [format "utilization  %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
  puts $report ""
  puts $report [format "%-18s %8s %12s" kind count "area um2"]
  foreach kind [lsort [dict keys $counts]] {
    puts $report [format "%-18s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  if {$timing} {
    puts $report ""
    foreach clock [all_clocks] {
      puts $report [format "clock %-8s period %s" [get_name $clock] [get_property $clock period]]
    }
    puts $report "worst setup slack     [worst_slack -max]"
    puts $report "total negative slack  [total_negative_slack -max]"
  }
  close $report

  set report [open $::REPORTS_DIR/$name.rpt]
  puts [read $report]
  close $report
}
