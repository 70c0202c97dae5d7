# Timing model against the routed block

source [file join [file dirname [info script]] .. flow settings.tcl]

# Largest difference allowed between the views (ps)
setting ABSTRACT_TOLERANCE 5.0

# Corner and views
setting ABSTRACT_CORNER ""
set corner $ABSTRACT_CORNER
if {$corner ni {SS TT FF}} {
  puts "check_abstract: FAIL set ABSTRACT_CORNER to SS, TT or FF"
  exit 1
}
setting ABSTRACT_LIB $RESULTS_DIR/handoff/isu_slice_$corner.lib
setting ABSTRACT_LEF $RESULTS_DIR/handoff/isu_slice.lef
setting ABSTRACT_SPEF $RESULTS_DIR/handoff/isu_slice_$corner.spef
setting ABSTRACT_LAYOUT $RESULTS_DIR/6_final.odb
setting ABSTRACT_WORK $ROOT_DIR/build/checks/abstract_$corner
setting ABSTRACT_PART ""
set check_script [file normalize [info script]]

# Port groups by direction and name
set port_groups {
  {west inputs}   input  {bundle_* const_* fetch_*}
  {ready outputs} output {*_ready}
  {east outputs}  output {alu_*}
  {east inputs}   input  {res_*}
  {AHB inputs}    input  {hsel haddr* htrans* hwrite hsize* hwdata* hready}
  {fabric reset}  input  {hresetn}
  {AHB outputs}   output {hreadyout hresp hrdata*}
  {scan inputs}   input  {scan_in*}
  {scan outputs}  output {scan_out*}
}

# Groups shown but not compared
# The reset's path into clk is bounded with -ignore_clock_latency, which a
# Liberty arc cannot carry, because the arc holds the clock tree. The model
# then reads its setup late by the tree's early arrival at the synchronizer.
set shown_only {{fabric reset}}

# Setup and hold slack of every port in the groups, and the worst of each group
proc write_port_slacks {part file} {
  set out [open $file w]
  foreach {group direction patterns} $::port_groups {
    set worst {}
    foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
      set row [list $group [get_full_name $port]]
      foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || $slack > 1e20} {
          set slack "-"
        } elseif {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack [get_full_name $port]]
        }
        lappend row $slack
      }
      puts $out $row
    }
    set text [format "check_abstract: %-8s %-13s" $part $group]
    foreach side {setup hold} {
      if {[dict exists $worst $side]} {
        lassign [dict get $worst $side] slack port
        append text [format " %s %8.1f at %-18s" $side $slack $port]
      } else {
        append text [format " %s %8s    %-18s" $side - ""]
      }
    }
    puts [string trimright $text]
  }
  close $out
}

# Abstract part: the Liberty view in a wrapper that brings every port out
if {$ABSTRACT_PART eq "abstract"} {
  puts "check_abstract: abstract reading $ABSTRACT_LIB"

  # Collect the signal pins of the abstract LEF
  set directions [dict create]
  set bits [dict create]
  set lef [open $ABSTRACT_LEF]
  set pin ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set use SIGNAL
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
      if {$use ni {POWER GROUND}} {
        if {![regexp {^(.+)\[(\d+)\]$} $pin -> name index]} {
          set name $pin
          set index ""
        }
        dict set directions $name [string tolower $direction]
        dict lappend bits $name $index
      }
      set pin ""
    }
  }
  close $lef

  # Write the wrapper
  # The LEF lists the bits one by one, so a bus is rebuilt from its indices.
  set wrapper $ABSTRACT_WORK/isu_slice_wrapper.v
  set out [open $wrapper w]
  puts $out "module isu_slice_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name indices} $bits {
    set range ""
    if {[lindex $indices 0] ne ""} {
      set indices [lsort -integer $indices]
      if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
        puts "check_abstract: FAIL bus $name of $ABSTRACT_LEF has gaps"
        exit 1
      }
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $out "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $directions] {string cat . $name ( $name )}]
  puts $out "  isu_slice u_slice ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  set width [tcl::mathop::+ {*}[lmap indices [dict values $bits] {llength $indices}]]
  puts "check_abstract: abstract wrapper with $width pins in [dict size $directions] ports, $wrapper"

  # Read the cells of the port drivers at this corner, then the model
  foreach lib $LIB_FILES {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  read_liberty $ABSTRACT_LIB
  read_verilog $wrapper
  link_design isu_slice_wrapper

  # Apply the block's constraints to the wrapper's ports
  # Nothing is marked as built, so the port delays count from the clock edge
  # at the pins, as in the block part. The derates are kept, because the
  # model's delay arcs are written without them.
  read_sdc $SDC_FILE

  # Propagate the clocks, so that they reach the model's pins at the edge
  # An ideal clock would reach the model's registers at the edge instead, and
  # the timer would take the model's tree delay off at the pin.
  set_propagated_clock [all_clocks]

  write_port_slacks abstract $ABSTRACT_WORK/abstract.txt
  exit 0
}

# Block part: the routed database with this corner's cells and parasitics
if {$ABSTRACT_PART eq "block"} {
  puts "check_abstract: block reading $ABSTRACT_LAYOUT"
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib $LIB_FILES {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  read_db $ABSTRACT_LAYOUT

  # Read the constraints before the tree is marked as built
  # Sign-off counts the port delays from the mean clock arrival at the
  # registers, which the model cannot give, so both parts count them from the
  # clock edge at the pins.
  read_sdc $SDC_FILE
  set_propagated_clock [all_clocks]
  puts "check_abstract: block reading $ABSTRACT_SPEF"
  read_spef $ABSTRACT_SPEF

  # Show the mean arrival that sign-off counts the port delays from
  set ::clock_tree_built 1
  foreach clock {clk hclk} {
    puts [format "check_abstract: block %s reaches its registers at %.1f ps on average" $clock \
      [mean_clock_arrival $clock]]
  }

  write_port_slacks block $ABSTRACT_WORK/block.txt
  exit 0
}

# Check that the views are there
puts "check_abstract: corner $corner, tolerance $ABSTRACT_TOLERANCE ps"
foreach file [list $ABSTRACT_LIB $ABSTRACT_LEF $ABSTRACT_SPEF $ABSTRACT_LAYOUT] {
  if {![file exists $file]} {
    puts "check_abstract: FAIL $file does not exist, make the hand-off views first"
    exit 1
  }
}
file mkdir $ABSTRACT_WORK

# Run each part in a session of its own
# A session holds one design, and the wrapper and the block would clash in one.
proc run_part {part} {
  set log $::ABSTRACT_WORK/$part.log
  file delete $::ABSTRACT_WORK/$part.txt
  set ::env(ABSTRACT_PART) $part
  set command [list [info nameofexecutable] -threads [ord::thread_count] -no_splash -exit $::check_script]
  set pipe [open |[concat $command [list 2>@1]] r]
  set record [open $log w]
  while {[gets $pipe line] >= 0} {
    puts $record $line
    if {[string match "check_abstract:*" $line]} {
      puts $line
    }
  }
  close $record
  if {[catch {close $pipe}] || ![file exists $::ABSTRACT_WORK/$part.txt]} {
    puts "check_abstract: FAIL the $part part stopped, see $log"
    exit 1
  }
  set slacks [dict create]
  set in [open $::ABSTRACT_WORK/$part.txt]
  while {[gets $in row] >= 0} {
    lassign $row group port setup hold
    dict set slacks $group $port [list $setup $hold]
  }
  close $in
  return $slacks
}

set abstract [run_part abstract]
set block [run_part block]

# Compare the worst slack of each group, then each port's own
# A slack that only one view has counts as off.
proc difference {from_abstract from_block} {
  if {$from_abstract eq "-" || $from_block eq "-"} {
    return [expr {$from_abstract eq $from_block ? "-" : "one view"}]
  }
  expr {$from_abstract - $from_block}
}
proc worst {ports side} {
  set slacks [lsearch -all -inline -not -exact [lmap {port pair} $ports {lindex $pair $side}] -]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}
}
proc shown {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}
proc beyond {value} {
  expr {$value ne "-" && (![string is double -strict $value] || abs($value) > $::ABSTRACT_TOLERANCE)}
}
proc slack_of {ports port side} {
  expr {[dict exists $ports $port] ? [lindex [dict get $ports $port] $side] : "-"}
}

set faults [dict create]
puts ""
puts [format "%-14s %10s %10s %10s %10s %10s %10s" group setup setup "" hold hold ""]
puts [format "%-14s %10s %10s %10s %10s %10s %10s" "" abstract block difference abstract block difference]
foreach {group direction patterns} $port_groups {
  set abstract_ports [expr {[dict exists $abstract $group] ? [dict get $abstract $group] : {}}]
  set block_ports [expr {[dict exists $block $group] ? [dict get $block $group] : {}}]
  set line [format "%-14s" $group]
  foreach side {0 1} {
    set from_abstract [worst $abstract_ports $side]
    set from_block [worst $block_ports $side]
    append line [format " %10s %10s %10s" [shown $from_abstract] [shown $from_block] \
      [shown [difference $from_abstract $from_block]]]

    # Collect the ports that are off
    foreach port [lsort -unique [concat [dict keys $abstract_ports] [dict keys $block_ports]]] {
      set from_abstract [slack_of $abstract_ports $port $side]
      set from_block [slack_of $block_ports $port $side]
      set gap [difference $from_abstract $from_block]
      if {[beyond $gap] && $group ni $shown_only} {
        set size [expr {[string is double -strict $gap] ? abs($gap) : 1e9}]
        dict lappend faults "$group [lindex {setup hold} $side]" [list $size $port $from_abstract $from_block $gap]
      }
    }
  }
  puts $line
}
puts ""

# List the ports that are off most
dict for {name ports} $faults {
  puts "check_abstract: $name differs at [llength $ports] of the group's ports, largest first"
  foreach fault [lrange [lsort -real -decreasing -index 0 $ports] 0 2] {
    lassign $fault size port from_abstract from_block gap
    puts [format "check_abstract:   %-18s abstract %8s, block %8s, difference %8s" $port \
      [shown $from_abstract] [shown $from_block] [shown $gap]]
  }
}

if {[dict size $faults] > 0} {
  puts "check_abstract: FAIL the abstract is off the block by more than $ABSTRACT_TOLERANCE ps in:\
    [join [dict keys $faults] {, }]"
  exit 1
}
puts "check_abstract: passed"
