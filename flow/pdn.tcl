# Power grid and taps

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/2_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cut rows around the macros and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid: rails and M7 straps from edge to edge
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET -snap_to_grid -extend_to_boundary
# A pitch on the cuts keeps the V6 cuts 45 nm apart, as the deck needs.
add_pdn_connect -grid core -layers {M1 M7} -min_width_layers {M2 M3 M4 M5 M6} -cut_pitch $PDN_CUT_PITCH

pdngen -failed_via_report $REPORTS_DIR/3_pdn_failed_vias.rpt

# M6 straps
#
# Each strap is centred on a rail of its own net and runs from the west to
# the east edge, over the SRAMs too, where it joins the bank supply stripes of
# its net that lie under it.

# Find the lowest VDD rail
set m1 [$tech findLayer M1]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set first_vdd_rail {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m1} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$first_vdd_rail eq "" || $centre < $first_vdd_rail} {
        set first_vdd_rail $centre
      }
    }
  }
}
set strap_width [expr {round($PDN_M6_WIDTH * $dbu)}]
set half_width [expr {$strap_width / 2}]
set strap_pitch [expr {round($PDN_M6_PITCH * $dbu)}]
set start_y(VDD) [expr {$first_vdd_rail + round(($PDN_M6_FIRST_VDD * $dbu - $first_vdd_rail) / ($PDN_M6_PITCH * $dbu)) * $strap_pitch}]
set start_y(VSS) [expr {$start_y(VDD) + round($PDN_M6_VSS_OFFSET * $dbu)}]

# Make the M6 to M7 via, three rows of cuts so that the middle row falls on
# the cuts of the rail's own stack
set row_via [odb::dbVia_create $block row_via6_7]
set params [$row_via getViaParams]
$params setBottomLayer $m6
$params setCutLayer [$tech findLayer V6]
$params setTopLayer $m7
$params setXCutSize 32
$params setYCutSize 32
$params setXCutSpacing 46
$params setYCutSpacing 46
$params setNumCutRows 3
$params setNumCutCols 7
$params setXBottomEnclosure 22
$params setYBottomEnclosure 50
$params setXTopEnclosure 22
$params setYTopEnclosure 50
$row_via setViaGenerateRule [$tech findViaGenerateRule M7_M6]
$row_via setViaParams $params

# Collect the M7 straps of each net
foreach net_name {VDD VSS} {
  set m7_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
        lappend m7_straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Lay the straps, their vias and their edge pins
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [lindex [$net getBTerms] 0]
  set straps 0
  set vias 0
  for {set y $start_y($net_name)} {$y + $half_width < [$core yMax]} {incr y $strap_pitch} {
    set low [expr {$y - $half_width}]
    set high [expr {$y + $half_width}]
    set x1 [$die xMin]
    set x2 [$die xMax]
    odb::dbSBox_create $swire $m6 $x1 $low $x2 $high STRIPE
    incr straps
    foreach strap $m7_straps($net_name) {
      lassign $strap sx1 sx2
      odb::dbSBox_create $swire $row_via [expr {($sx1 + $sx2) / 2}] $y STRIPE
      incr vias
    }
    foreach edge [list $x1 $x2] {
      set pin [odb::dbBPin_create $bterm]
      set pin_x1 [expr {$edge == $x1 ? $x1 : $x2 - $pin_length}]
      odb::dbBox_create $pin $m6 $pin_x1 $low [expr {$pin_x1 + $pin_length}] $high
      $pin setPlacementStatus FIRM
    }
  }
  puts "$net_name: $straps M6 straps, $vias vias to M7"
}

# Join the SRAM supply stripes to the M6 straps above them
#
# The grid generator runs again, on the wires laid so far, with only the
# macros' connections. The wide-cut via rules leave the end cuts of a long via
# without M5 enclosure, so short vias of four cuts are used.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name laid
foreach master_name $MACRO_MASTERS {
  define_pdn_grid -name $master_name -macro -cells $master_name -voltage_domains CORE \
    -halo "$MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO"
  add_pdn_connect -grid $master_name -layers {M4 M6} -cut_pitch $PDN_CUT_PITCH -max_columns 4 \
    -dont_use_vias {.*widePWR.*}
}
pdngen -failed_via_report $REPORTS_DIR/3_pdn_failed_sram_vias.rpt
global_connect

# Keep the router's V1 cuts off the rails' via stacks
#
# The deck wants 30 nm between the corners of two V1 cuts without an M2 end
# cap, which the technology LEF does not give the router. A V1 blockage 40 nm
# around each stack's cuts holds most of the router's cuts off. The router still
# puts a few cuts inside it, 29.9 nm from a stack's corner, at 30 nm and at
# 40 nm alike, and the deck finds those.
set v1 [$tech findLayer V1]
set margin [expr {round(0.040 * $dbu)}]
set blockages 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m1} {
        continue
      }
      odb::dbObstruction_create $block $v1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr blockages
    }
  }
}
puts "V1 blockages around $blockages rail stacks"

# Check that every supply pin reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
write_stage 3_pdn
