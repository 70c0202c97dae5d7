# Bank read paths

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners $RESULTS_DIR/6_final.odb
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $RCX_RULES

# Report the worst late path at SS from a set of startpoints
proc worst_from {report label cells} {
  set paths [find_timing_paths -from $cells -to [all_registers -data_pins] -path_delay max -corner slow \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-34s no path" $label]
    return
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $report [format "%-34s %8.1f ps  %s -> %s" $label [get_property $path slack] $start $end]
}

# Collect the collector registers of each bank by name
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_collector_(pair[01]|const)\.g_set\\\[(\d)\\\]\.g_group\\\[(\d)\\\]\.g_cycle\\\[\d\\\]\.held} $name -> unit set group]} {
    dict lappend groups "$unit group $group" $name
  }
}

set report [open $REPORTS_DIR/6_bank_paths.rpt w]
puts $report "Worst setup at SS from each SRAM and from each bank's collector registers"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    worst_from $report [$inst getName] [get_cells [$inst getName]]
  }
}
foreach key [lsort [dict keys $groups]] {
  set cells [get_cells [dict get $groups $key]]
  worst_from $report "collector $key ([llength [dict get $groups $key]])" $cells
}
close $report
puts [exec cat $REPORTS_DIR/6_bank_paths.rpt]
