# Placed design checks

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/4_place.odb

# Fail on an endpoint or input that no constraint times
set findings {}
with_output_to_variable setup_text {
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend findings "timing: [string trim $line]"
  }
}

# Fail on a macro outside the core or over another
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro: [$macro getName] lies outside the core"
  }
  if {![$macro isFixed]} {
    lappend findings "macro: [$macro getName] is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set one [[lindex $macros $i] getBBox]
    set two [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend findings "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Fail on a supply pin that no supply net reaches
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Report and stop on any finding
set report [open $REPORTS_DIR/4_place_checks.rpt w]
foreach finding $findings {
  puts $report $finding
}
puts $report "[llength $findings] findings"
close $report
if {[llength $findings]} {
  puts "check_place: [llength $findings] findings, first: [lindex $findings 0]"
  exit 1
}
puts "check_place: constraints, macros and supplies are clean"
