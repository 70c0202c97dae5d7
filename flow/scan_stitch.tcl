# Scan chains by location

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/3_scan.odb
source $FASTROUTE_TCL
set_dont_use $DONT_USE_CELLS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set work_dir $RESULTS_DIR/scan
file mkdir $work_dir $REPORTS_DIR

# Place roughly for the flop locations
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    set gate_clock [$inst findITerm $::SCAN_GATE_CLOCK_PIN]
    if {[regexp $::SCAN_GATE_PATTERN [[$inst getMaster] getName]] && $gate_clock ne "NULL"} {
      set iterm $gate_clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# List the scan flops with their place and clock
set flops [open $work_dir/flops.tsv w]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch: the clock of [$inst getName] leads to no port"
  }
  set box [$inst getBBox]
  puts $flops [join [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clock] "\t"]
  lappend scan_flops $inst
}
close $flops

set ports [open $work_dir/ports.tsv w]
foreach bterm [$block getBTerms] {
  if {[regexp "^($SCAN_IN_PORT|$SCAN_OUT_PORT)\\\[" [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $ports [join [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
  }
}
close $ports

# Plan the chains
exec $PYTHON $FLOW_DIR/plan_scan.py --flops $work_dir/flops.tsv --ports $work_dir/ports.tsv \
  --chains $SCAN_CHAINS --sync-instances $SCAN_SYNC_INSTANCES --scan-in $SCAN_IN_PORT --scan-out $SCAN_OUT_PORT \
  --out $work_dir/chains.tsv --report $REPORTS_DIR/4_1_scan_chains.rpt >@ stdout

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output from the chain's last flop through a buffer of its own
# The synthesized tie and its buffer are removed, and the tie too once it
# drives nothing else.
proc drive_scan_out {name net} {
  set port [port_net $name]
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set feeds {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend feeds [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach feed $feeds {
      set loads 0
      set ties {}
      foreach other [$feed getITerms] {
        if {[$other isOutputSignal]} {
          lappend ties [$other getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$feed getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $feed
      }
    }
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::SCAN_OUT_BUFFER] \
    [string map {[ _ ] ""} $name]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  set box [[lindex [$port getBTerms] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch each chain from its scan input to its scan output
set chains [dict create]
set file [open $work_dir/chains.tsv]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain $name
}
close $file
set stitched 0
dict for {chain names} $chains {
  set net [port_net "$SCAN_IN_PORT\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    incr stitched
  }
  drive_scan_out "$SCAN_OUT_PORT\[$chain\]" $net
}

# Check that no scan flop was left out
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is in no chain"
  }
}
puts "scan_stitch: [dict size $chains] chains, $stitched of [llength $scan_flops] scan flops"

detailed_placement
report_stage 4_1_stitch
write_stage 4_1_stitch
write_verilog $RESULTS_DIR/4_1_stitch.v
