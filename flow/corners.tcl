# Two-corner loading

source [file join [file dirname [info script]] load.tcl]

proc load_corners {odb} {
  read_lef $::TECH_LEF
  foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
    read_lef $lef
  }
  define_corners {*}$::CORNERS
  foreach lib $::LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $::FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
  read_db $odb
  read_sdc $::SDC_FILE
  apply_flow_targets
  source $::SET_RC_TCL
  source $::FASTROUTE_TCL
  set_dont_use $::DONT_USE_CELLS
  unset_dont_use $::HOLD_CELLS
}

proc report_timing_summary {file} {
  set report [open $file w]
  foreach corner $::CORNERS {
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
}

# List the worst late paths at the slow corner with the share of cells and wires
# A path that starts or ends on an SRAM pin counts as SRAM-bound.
proc report_path_limits {file count} {
  set report [open $file a]
  puts $report [format "\n%8s %8s %8s %8s  %-6s %s" slack cells wires clock limit "start -> end"]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack] {
    set cells 0.0
    set wires 0.0
    set previous ""
    set previous_time 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous ne ""} {
        if {[get_property $pin direction] eq "input"} {
          set wires [expr {$wires + $time - $previous_time}]
        } else {
          set cells [expr {$cells + $time - $previous_time}]
        }
      }
      set previous $pin
      set previous_time $time
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set limit [expr {$wires > $cells / 2 ? "wire" : "logic"}]
    foreach macro $::MACRO_MASTERS {
      foreach pin [list $start $end] {
        if {[get_cells -quiet [regsub {/[^/]*$} $pin {}]] ne ""
            && [get_property [get_cells [regsub {/[^/]*$} $pin {}]] ref_name] eq $macro} {
          set limit SRAM
        }
      }
    }
    set clock [get_property $path endpoint_clock]
    puts $report [format "%8.1f %8.1f %8.1f %8s  %-6s %s -> %s" [get_property $path slack] $cells $wires \
      [expr {$clock eq "" ? "-" : [get_name $clock]}] $limit $start $end]
  }
  close $report
}
