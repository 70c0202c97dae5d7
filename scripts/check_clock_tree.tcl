# Clock skew and insertion delay of the routed trees

source [file join [file dirname [info script]] .. flow settings.tcl]

setting CLOCK_LAYOUT $RESULTS_DIR/6_final.odb
setting CLOCK_SPEF ""
setting CLOCK_SKEW_LIMIT ""

# Load the routed design at both corners
puts "check_clock_tree: loading $CLOCK_LAYOUT"
if {![file exists $CLOCK_LAYOUT]} {
  puts "check_clock_tree: FAIL $CLOCK_LAYOUT does not exist"
  exit 1
}
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
define_corners {*}$CORNERS
foreach lib $LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
  read_liberty -corner fast $lib
}
read_db $CLOCK_LAYOUT

# Time with the sign-off constraints alone, the flow's own targets left out
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $SET_RC_TCL
set_propagated_clock [all_clocks]

# Annotate the wires
# Without a SPEF the routes are extracted here, and a design with no routed
# clock net fails, because placement estimates would hide the tree's wires.
if {$CLOCK_SPEF ne ""} {
  puts "check_clock_tree: reading parasitics from $CLOCK_SPEF"
  read_spef $CLOCK_SPEF
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    puts "check_clock_tree: FAIL no clock net of $CLOCK_LAYOUT is routed"
    exit 1
  }
  set extracted $ROOT_DIR/build/checks/[file rootname [file tail $CLOCK_LAYOUT]].spef
  file mkdir [file dirname $extracted]
  puts "check_clock_tree: extracting parasitics from the routes ($routed clock nets routed) to $extracted"
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
}

# Late rising arrival at a clock pin in one corner
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "check_clock_tree: no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return $arrival
}

# Measure every clock at every corner
# Latency is the late arrival of the rising edge at the register clock pins.
# The SRAMs are clocked early on purpose, so they are shown apart and left
# out of the skew. Skew is reported two ways: the spread (latest less
# earliest register) and the largest offset of a register from the mean.
set failed 0
puts [format "check_clock_tree: %-5s %-5s %8s %8s %8s %8s %8s %8s %8s  %s" clock corner registers \
  "min ps" "mean ps" "max ps" "spread" "offset" "limit ps" "SRAMs (ps)"]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [get_property $clock_object period]
  # Bound each register's offset from the mean by sign-off's rule for port
  # registers on ASAP7 (within 5% of the period or 30 ps of the mean, the
  # larger), held here over every register; the specification only asks for
  # the figures. The spread is reported and not bounded: up to run 17 this
  # check bounded the spread by the same figure, which is twice as strict as
  # the rule that it names.
  set limit $CLOCK_SKEW_LIMIT
  if {$limit eq ""} {
    set limit [expr {max(0.05 * $period, 30.0)}]
  }
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $MACRO_MASTERS [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    puts "check_clock_tree: FAIL clock $clock reaches no register"
    set failed 1
    continue
  }

  foreach corner $CORNERS {
    set arrivals {}
    foreach pin $registers {
      lappend arrivals [list [late_arrival $pin $corner] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] least earliest
    lassign [lindex $arrivals end] most latest
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
    set spread [expr {$most - $least}]
    if {$most - $mean >= $mean - $least} {
      set offset [expr {$most - $mean}]
      set farthest $latest
    } else {
      set offset [expr {$mean - $least}]
      set farthest $earliest
    }

    set sram_text "-"
    if {[llength $srams] > 0} {
      set sram_arrivals {}
      foreach pin $srams {
        lappend sram_arrivals [late_arrival $pin $corner]
      }
      set sram_arrivals [lsort -real $sram_arrivals]
      set sram_text [format "%d at %.1f to %.1f" [llength $srams] [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
    }
    puts [format "check_clock_tree: %-5s %-5s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $clock $corner \
      [llength $registers] $least $mean $most $spread $offset $limit $sram_text]
    if {$offset > $limit} {
      puts [format "check_clock_tree: FAIL %s skew at the %s corner: %s is %.1f ps from the mean, over the limit of %.1f ps" \
        $clock $corner $farthest $offset $limit]
      puts "check_clock_tree:   earliest $earliest, latest $latest"
      set failed 1
    }
  }
}

if {$failed} {
  exit 1
}
puts "check_clock_tree: passed"
