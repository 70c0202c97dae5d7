# Clock trees

source [file join [file dirname [info script]] corners.tcl]

load_corners $RESULTS_DIR/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Price clock wires as M5
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# Take the SRAM clock pins off the net before the trees are built
# The builder would else put the SRAMs on a macro tree of their own, clocked
# far from their registers. Where a clock gate drives the SRAM, the gate's
# clock pin is taken instead, and the gate is sized up for the SRAM's 25 fF
# clock pin, on which the smallest gate gave 190 ps of slew.
proc clock_gate_of {pin} {
  foreach other [[$pin getNet] getITerms] {
    if {[$other isOutputSignal] && [regexp $::SCAN_GATE_PATTERN [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $MACRO_MASTERS [[$inst getMaster] getName]] < 0} {
    continue
  }
  set sram_pin [$inst findITerm $SRAM_CLOCK_PIN]
  set pin $sram_pin
  set gate [clock_gate_of $sram_pin]
  if {$gate ne ""} {
    $gate swapMaster [$db findMaster $SRAM_GATE_CELL]
    set pin [$gate findITerm $SCAN_GATE_CLOCK_PIN]
  }
  lappend sram_clocks $pin [$pin getNet] "[$inst getName]/$SRAM_CLOCK_PIN"
  $pin disconnect
}

# Bound the span of a leaf's registers
# Without a bound, one leaf of the first routed trees drove two registers 41 and
# 43 um to either side, and its clock slew at TT reached 131 ps against 60 ps.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -sink_clustering_max_diameter $CTS_LEAF_SPAN
estimate_parasitics -placement

# Even out the gated branches against the free ones where the router's hooks give a way
# The first routed tree had 93 ps of skew, with the collectors' gated branches latest.
if {[info procs pnr_after_clock_tree] ne ""} {
  pnr_after_clock_tree
  estimate_parasitics -placement
}

# Clock latency of a pin, late at the slow corner
proc latency {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean latency at the register clock pins of each clock
set mean [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {$clock eq ""} {
    continue
  }
  set name [get_name [lindex $clock 0]]
  if {![dict exists $mean $name]} {
    dict set mean $name 0.0
  }
  dict incr count $name
  dict set mean $name [expr {[dict get $mean $name] + [latency "[$inst getName]/CLK"]}]
}
dict for {name total} $mean {
  dict set mean $name [expr {$total / [dict get $count $name]}]
  puts [format "cts: %s registers %d, mean latency %.1f ps" $name [dict get $count $name] [dict get $mean $name]]
}

# Whether a tree cell lies behind a clock gate
proc behind_gate {inst} {
  while {1} {
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] isSequential]} {
      return 1
    }
    set inst $driver
  }
}

# Ungated clock tree nets that can feed an SRAM, with their latency and place
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set clocks [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] clocks]
    if {[llength $clocks] != 1 || [behind_gate $inst]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend taps [list $net [get_name [lindex $clocks 0]] \
      [latency "[$inst getName]/[[$iterm getMTerm] getName]"] $x $y]
  }
}

# Hang each SRAM on the root of the register tree through a buffer of its own
# The SRAM is to be clocked SRAM_CLOCK_LEAD before the mean register, which
# covers most of its hold time on its inputs and costs their setup as much.
# Only the root's net is early enough for an SRAM in a corner of the die: the
# nets near it are leaves, and the levels of the tree lie 60 to 90 ps apart,
# so that a tap on the first level clocked the SRAMs up to 45 ps late (run
# 23). Each buffer stands SRAM_BUFFER_SHARE of the way from the root driver
# to its SRAM. At the root, ten buffers side by side raised the drop there by
# 5 mV over its surroundings, and a buffer there drove up to 200 um of wire
# to a south bank, which clocked it 60 ps late (run 23). The longer root net
# delays every register alike.
proc sram_clock {pin} {
  set port [lindex [[$pin getNet] getBTerms] 0]
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {$port ne "" && [get_name $source] eq [$port getName]} {
        return [get_name $candidate]
      }
    }
  }
  error "cts: the clock pin of [[$pin getInst] getName] is not on a clock port's net"
}

proc earliest_tap {clock} {
  set best ""
  foreach tap $::taps {
    if {[lindex $tap 1] eq $clock && ($best eq "" || [lindex $tap 2] < [lindex $best 2])} {
      set best $tap
    }
  }
  if {$best eq ""} {
    error "cts: no tree net of $clock to tap for the SRAMs"
  }
  return $best
}

set buffer_master [$db findMaster $SRAM_CLOCK_BUFFER]
set srams {}
set index 0
foreach {pin old_net sram_pin} $sram_clocks {
  $pin connect $old_net
  set clock [sram_clock $pin]
  $pin disconnect
  set target [expr {[dict get $mean $clock] - $SRAM_CLOCK_LEAD}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net

  # Tap the root and place the buffer towards the SRAM
  lassign [earliest_tap $clock] net tap_clock tap_latency x y
  [$buffer findITerm A] connect $net
  set x [expr {$x + ($pin_x - $x) * $SRAM_BUFFER_SHARE}]
  set y [expr {$y + ($pin_y - $y) * $SRAM_BUFFER_SHARE}]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend srams [list $pin $buffer $clock $target $pin_x $pin_y $sram_pin]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Pad each SRAM clock with delay cells up to its target
# The cells stand at the SRAM. A cell that takes the clock further from its
# target than it was is taken out again.
set delay_master [$db findMaster $SRAM_CLOCK_DELAY_CELL]
set delays 0
foreach sram $srams {
  lassign $sram pin buffer clock target pin_x pin_y sram_pin
  for {set added 0} {$added < $SRAM_CLOCK_DELAY_LIMIT} {incr added} {
    set early [expr {$target - [latency $sram_pin]}]
    if {$early <= $SRAM_CLOCK_TOLERANCE} {
      break
    }
    set net [$pin getNet]
    set cell [odb::dbInst_create $block $delay_master "sram_clock_delay_${delays}"]
    set delayed [odb::dbNet_create $block "sram_clock_delayed_${delays}"]
    $delayed setSigType CLOCK
    $pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $pin connect $delayed
    lassign [$pin getAvgXY] found x y
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    if {abs($target - [latency $sram_pin]) >= $early} {
      $pin disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delayed
      $pin connect $net
      estimate_parasitics -placement
      break
    }
    incr delays
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $delays delay cells on the SRAM clocks"

set report [open $REPORTS_DIR/5_cts_sram_taps.rpt w]
foreach sram $srams {
  lassign $sram pin buffer clock target pin_x pin_y sram_pin
  set net [[$buffer findITerm A] getNet]
  puts $report [format "%-20s %-6s tap %-28s target %6.1f ps, SRAM clock %6.1f ps" [file dirname $sram_pin] $clock \
    [$net getName] $target [latency $sram_pin]]
}
close $report

# Time against the built trees
# The constraints are read again so that the port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $SDC_FILE
apply_flow_targets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trees before repair
set clocks $REPORTS_DIR/5_cts_clock.rpt
set file [open $clocks w]
dict for {name total} $mean {
  puts $file [format "%-5s registers %6d, mean latency %.1f ps" $name [dict get $count $name] $total]
}
close $file
report_clock_latency -digits 1 >> $clocks
report_clock_skew -digits 1 >> $clocks
report_clock_skew -hold -digits 1 >> $clocks
report_timing_summary $REPORTS_DIR/5_cts_before_repair.rpt
puts [exec cat $REPORTS_DIR/5_cts_before_repair.rpt]

# Repair limits and setup, then hold with a margin at the fast corner
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing after repair
set timing $REPORTS_DIR/5_cts_timing.rpt
report_timing_summary $timing
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -digits 1 >> $timing
  report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -digits 1 >> $timing
}
report_clock_skew -digits 1 >> $timing
report_path_limits $timing 10
puts [exec cat $REPORTS_DIR/5_cts_timing.rpt | head -2]

report_stage 5_cts 1
write_stage 5_cts
