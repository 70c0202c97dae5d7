# Power grid and taps

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/2_floorplan.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cut rows around the macros and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET -snap_to_grid
# A pitch on the cuts keeps the V6 cuts 45 nm apart, as the deck needs.
add_pdn_connect -grid core -layers {M1 M7} -min_width_layers {M2 M3 M4 M5 M6} -cut_pitch $PDN_CUT_PITCH

# Centre of the lowest supply pin shape of a macro, in um from its bottom edge
proc lowest_pin_centre {master net} {
  set lowest {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      if {$lowest eq "" || $centre < $lowest} {
        set lowest $centre
      }
    }
  }
  return $lowest
}

# Lay M6 strap pairs over each SRAM and join them to its pins and the M7 straps
# Each strap lies on a bank supply stripe of its own net, so the pitch is kept
# to a whole number of stripe pitches.
foreach master_name $MACRO_MASTERS {
  set master [[ord::get_db] findMaster $master_name]
  set patterns {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend patterns "^[string map {. \\. [ \\[ ] \\] $ \\$ \\ \\\\} [$inst getName]]\$"
    }
  }
  if {$patterns eq ""} {
    continue
  }
  set vdd_centre [lowest_pin_centre $master VDD]
  set vss_centre [lowest_pin_centre $master VSS]
  set stripe_pitch [expr {2 * abs($vdd_centre - $vss_centre)}]
  if {$vss_centre < $vdd_centre} {
    set vss_centre [expr {$vss_centre + $stripe_pitch}]
  }
  set pitch [expr {$stripe_pitch * round($PDN_M6_PITCH / $stripe_pitch)}]
  set offset [expr {$vdd_centre + $stripe_pitch * round(($PDN_M6_START - $vdd_centre) / $stripe_pitch)}]
  set spacing [expr {$vss_centre - $vdd_centre - $PDN_M6_WIDTH}]
  puts [format "%s: %d instances, M6 pairs at %.3f um pitch from %.3f um" $master_name [llength $patterns] $pitch $offset]

  define_pdn_grid -name $master_name -macro -instances $patterns -voltage_domains CORE \
    -halo "$MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO" -starts_with POWER
  add_pdn_stripe -grid $master_name -layer M6 -width $PDN_M6_WIDTH -spacing $spacing \
    -pitch $pitch -offset $offset
  add_pdn_connect -grid $master_name -layers {M4 M6}
  add_pdn_connect -grid $master_name -layers {M4 M7} -cut_pitch $PDN_CUT_PITCH
  add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH
}

pdngen -failed_via_report $REPORTS_DIR/3_pdn_failed_vias.rpt
global_connect

# Check that every supply pin reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
write_stage 3_pdn
