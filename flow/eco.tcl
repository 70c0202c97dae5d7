# Functional ECO on the routed block

source [file join [file dirname [info script]] corners.tcl]

setting ECO_START $ROOT_DIR/build/isu_slice/6_final.odb
setting ECO_PATCH $RESULTS_DIR/eco_patch.tcl
setting ECO_NAME eco1

set ::clock_tree_built 1
load_corners $ECO_START
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $ECO_PATCH

# Time the start database
set_extraction_rules_file $RCX_RULES
extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_timing_summary $REPORTS_DIR/7_eco_before.rpt
puts [exec cat $REPORTS_DIR/7_eco_before.rpt]

# Note where every start cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_places] cells in the start database"

global_route -start_incremental

# Find the window of the changed registers
setting ECO_WINDOW_MARGIN 6.0
set margin [expr {int($ECO_WINDOW_MARGIN * $dbu)}]
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach sink $eco_sinks {
  set box [[$block findInst [lindex $sink 0]] getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] - $margin)}]
  set window_y0 [expr {min($window_y0, [$box yMin] - $margin)}]
  set window_x1 [expr {max($window_x1, [$box xMax] + $margin)}]
  set window_y1 [expr {max($window_y1, [$box yMax] + $margin)}]
}
puts [format "eco: window %.2f %.2f to %.2f %.2f um" [expr {$window_x0 / $dbu}] [expr {$window_y0 / $dbu}] \
  [expr {$window_x1 / $dbu}] [expr {$window_y1 / $dbu}]]

# Take the changed registers' data inputs off their old logic
set touched_nets {}
set old_nets {}
foreach sink $eco_sinks {
  lassign $sink register pin net_name
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}

# Build the new logic from the resynthesized netlist
set new_nets [dict create]
proc eco_net {name} {
  global block new_nets eco_source_nets touched_nets
  if {[dict exists $eco_source_nets $name]} {
    return [dict get $eco_source_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "eco: net $name exists already"
    }
    dict set new_nets $name $net
    lappend touched_nets $name
  }
  return [dict get $new_nets $name]
}

# Take each source from the copy of its net nearest the window that has setup slack to spare
# The copies are the nets behind buffers and pairs of inverters. A copy deep in
# the tree leaves the start design's critical branches as they were and adds
# delay against hold.
setting ECO_SOURCE_SLACK 60
set window_x [expr {($window_x0 + $window_x1) / 2}]
set window_y [expr {($window_y0 + $window_y1) / 2}]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_copies {net} {
  set copies [list $net]
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![string match BUF* $name] && ![string match HB* $name] && ![string match INV* $name]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next_inverted [expr {[string match INV* $name] ? !$inverted : $inverted}]
          if {!$next_inverted} {
            lappend copies [$output getNet]
          }
          lappend pending [list [$output getNet] $next_inverted]
        }
      }
    }
  }
  return $copies
}
set eco_source_nets [dict create]
set source_report [open $REPORTS_DIR/7_eco_sources.rpt w]
foreach source $eco_sources {
  lassign $source new_name layout_name
  set net [$block findNet $layout_name]
  if {$net eq "NULL"} {
    error "eco: net $layout_name is not in the start database"
  }
  set best $net
  set best_distance 1e18
  foreach copy [net_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq ""} {
      continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$copy ne $net && $slack < $ECO_SOURCE_SLACK} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $window_x) + abs($y - $window_y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  puts $source_report "$layout_name [$best getName]"
  dict set eco_source_nets $layout_name $best
  lappend touched_nets [$best getName]
}
close $source_report

set db [ord::get_db]
set added {}
set added_names [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name connections synthesized_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend added $inst
  dict set added_names $name 1
}
foreach sink $eco_sinks {
  lassign $sink register pin net_name
  [[$block findInst $register] findITerm $pin] connect [eco_net $net_name]
}

# Give each source whose driver lies outside the window one buffer of its own, beside the driver
# The start net then gains a single load and a short wire, and repair works on
# the new net behind the buffer, away from the paths that the start design
# carries. The fill around the driver is taken out for the buffer.
setting ECO_SOURCE_BUFFER BUFx2_ASAP7_75t_R
setting ECO_SOURCE_MARGIN 3.0
set buffer_master [$db findMaster $ECO_SOURCE_BUFFER]
set source_margin [expr {int($ECO_SOURCE_MARGIN * $dbu)}]
set fill_boxes [list [list $window_x0 $window_y0 $window_x1 $window_y1]]
set isolated 0
dict for {layout_name net} $eco_source_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: the source net [$net getName] has no driving cell"
  }
  lassign [$driver getLocation] x y
  if {$x >= $window_x0 && $x < $window_x1 && $y >= $window_y0 && $y < $window_y1} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[dict exists $added_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set buffered [odb::dbNet_create $block ${ECO_NAME}_s$isolated]
  dict set new_nets ${ECO_NAME}_s$isolated $buffered
  lappend touched_nets ${ECO_NAME}_s$isolated
  set buffer [odb::dbInst_create $block $buffer_master ${ECO_NAME}_b$isolated]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend fill_boxes [list [expr {$x - $source_margin}] [expr {$y - $source_margin}] \
    [expr {$x + $source_margin}] [expr {$y + $source_margin}]]
  lappend added $buffer
  dict set added_names [$buffer getName] 1
  incr isolated
}
puts "eco: [llength $added] cells and [dict size $new_nets] nets added, $isolated of them buffers on outside sources"

# Remove the old logic that now drives nothing
# A cell goes when no output has a load; its inputs' drivers are looked at next.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[net_loads $net] > 0} {
    lappend touched_nets [$net getName]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    error "eco: net [$net getName] lost its loads but its driver is not a logic cell"
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend pending {*}$inputs
}
puts "eco: [llength $removed] cells removed"
set report [open $REPORTS_DIR/7_eco_removed.rpt w]
foreach entry $removed {
  puts $report [join $entry " "]
}
close $report

# Put each new cell at the middle of the pins that it joins, inside the window
# Cells that join only new cells follow in later rounds.
global_connect
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    if {[$inst isPlaced]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation [expr {min(max($x, $window_x0), $window_x1)}] [expr {min(max($y, $window_y0), $window_y1)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Take the fill out of the window and the boxes beside the source drivers, noting each cell to put back later
set fill_taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    foreach box $fill_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
puts "eco: [llength $fill_taken] fill cells taken out of the window and [expr {[llength $fill_boxes] - 1}] boxes"

# Hold every start cell where it stands and out of repair
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Legalize the new cells, then repair the paths that they carry
detailed_placement
estimate_parasitics -placement
# The setup margin covers the step from placement estimates to routed wires.
setting ECO_SETUP_MARGIN 50
repair_design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
setting ECO_HOLD_MARGIN 25
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Put the fill back wherever no new cell stands
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set occupied $x,[$box yMin] 1
    }
  }
}
set fill_removed {}
set fill_restored 0
foreach fill $fill_taken {
  lassign $fill name master_name x y orient
  if {[dict exists $occupied $x,$y]} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_restored
}
puts "eco: $fill_restored fill cells put back, [llength $fill_removed] stay out under new cells"
set report [open $REPORTS_DIR/7_eco_fill_removed.rpt w]
puts $report [join $fill_removed "\n"]
close $report
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![dict exists $added_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}

# Route the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $REPORTS_DIR/7_eco_drc.rpt

# Release the start design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Fill the rows again
filler_placement -prefix ${ECO_NAME}_FILLER_ $FILL_CELLS
global_connect
check_placement -verbose

# Time the patched database
extract_parasitics -for_timing -ext_model_file $RCX_RULES
set timing $REPORTS_DIR/7_eco_timing.rpt
report_timing_summary $timing
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -digits 1 >> $timing
  report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -digits 1 >> $timing
}
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells ${ECO_NAME}_*]] -digits 1 >> $timing
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells ${ECO_NAME}_*]] -digits 1 >> $timing
puts [exec cat $timing | head -2]

# Check that no start cell moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] x y status
    lassign [$inst getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y} {
      lappend moved $name
    }
  }
}
puts "eco: [llength $moved] start cells moved"

report_stage 7_eco 1
write_stage 7_eco
write_verilog $RESULTS_DIR/7_eco.v
