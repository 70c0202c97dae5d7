# Global and detailed placement

source [file join [file dirname [info script]] corners.tcl]

load_corners $RESULTS_DIR/4_1_stitch.odb

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# List the input ports whose loads are all buffers or inverters
proc buffered_inputs {} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set bare 0
    foreach pin $loads {
      if {![string match {[BHI][UBN]*} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set bare 1
      }
    }
    if {[llength $loads] > 0 && !$bare} {
      lappend ports [get_name $port]
    }
  }
  return $ports
}
set buffered [buffered_inputs]

# Place the cells for timing at the slow corner
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED
estimate_parasitics -placement

# Repair limits, then setup
repair_design
repair_timing -setup -skip_last_gasp

# Buffer again each input that setup repair left on logic: it takes out buffers
# that it finds slow, a port's too, and sign-off wants a buffer at every port.
set kept [buffered_inputs]
foreach port $buffered {
  if {[lsearch -exact $kept $port] < 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name port_buffer -net_name port_net
    puts "place: buffered $port again after repair"
  }
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing and what limits the worst paths
set timing $REPORTS_DIR/4_place_timing.rpt
report_timing_summary $timing
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 4 \
    -fields {capacitance slew fanout} -digits 1 >> $timing
}
report_path_limits $timing 10
puts [exec cat $REPORTS_DIR/4_place_timing.rpt | head -2]

report_stage 4_place 1
write_stage 4_place
write_verilog $RESULTS_DIR/4_place.v
