# Scan flip-flops

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port $SCAN_ENABLE_PORT has no net"
}

# Swap each plain flip-flop for its scan twin under the same name
# The scan twin has only QN too, so D, CLK and QN keep their nets. SI stays
# open until the chains are stitched by location after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub $SCAN_SWAP_FROM $master_name $SCAN_SWAP_TO scan_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin $scan_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> $scan_name"
}

# Report the swaps and what stays plain
set plain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    dict incr plain [$master getName]
  }
}
set report [open $REPORTS_DIR/3_scan_swap.rpt w]
dict for {swap count} $swapped {
  puts $report [format "%-44s %6d" $swap $count]
}
dict for {master count} $plain {
  puts $report [format "%-44s %6d left plain" $master $count]
}
close $report
puts [exec cat $REPORTS_DIR/3_scan_swap.rpt]

report_stage 3_scan
write_stage 3_scan
