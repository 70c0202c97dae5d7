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

# Define the core grid: M1 and M2 rails and M7 straps from edge to edge
#
# The M2 rail lies on the M1 rail and joins it along its length, as in the
# kit's own grids. A stack that starts on a short M2 pad instead leaves the
# pad's end 2 nm past its V1 cut, and the deck then wants 30 nm from that cut
# to the router's V1 cuts, which the technology LEF does not tell the router.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins

# M7 pairs, each a VDD and a VSS strap, every PDN_M7_PITCH from the core's
# west edge. A rail joins M7 only where a strap of its net crosses it, so a
# pair that falls on a macro's keep-out leaves the rows beside it fed from
# one side over up to a whole pitch. Such rows held the worst drop of the
# release 2.0 layout (a 28 uW clock buffer 4.5 um from its VDD stack, at the
# end of a row beside the north-east SRAM pair). A pair that would cover a
# keep-out band beside rows therefore moves off it, onto those rows, keeping
# PDN_M7_ROW_END_MARGIN from the band.
set core [$block getCoreArea]
set pair_width [expr {2 * $PDN_M7_WIDTH + $PDN_M7_SPACING}]
set keepout_bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set mx1 [expr {[$box xMin] / $dbu}]
  set mx2 [expr {[$box xMax] / $dbu}]
  set core_x1 [expr {[$core xMin] / $dbu}]
  set core_x2 [expr {[$core xMax] / $dbu}]
  # the west band has rows to its west, the east band rows to its east
  # macros above one another share a band
  if {$mx1 - $MACRO_HALO > $core_x1 + 0.001 && ![info exists band_seen(west,$mx1)]} {
    set band_seen(west,$mx1) 1
    lappend keepout_bands [list [expr {$mx1 - $MACRO_HALO}] $mx2 west [$inst getName]]
  }
  if {$mx2 + $MACRO_HALO < $core_x2 - 0.001 && ![info exists band_seen(east,$mx2)]} {
    set band_seen(east,$mx2) 1
    lappend keepout_bands [list $mx1 [expr {$mx2 + $MACRO_HALO}] east [$inst getName]]
  }
}
set pairs [expr {int(([$core dx] / $dbu - $PDN_M7_OFFSET + $PDN_M7_WIDTH / 2.0) / $PDN_M7_PITCH) + 1}]
set moved 0
for {set k 0} {$k < $pairs} {incr k} {
  set offset [expr {$PDN_M7_OFFSET + $k * $PDN_M7_PITCH}]
  # the pair's extent, from the west edge of its VDD strap
  set x1 [expr {[$core xMin] / $dbu + $offset - $PDN_M7_WIDTH / 2.0}]
  set x2 [expr {$x1 + $pair_width}]
  if {$x2 > [$core xMax] / $dbu} {
    break
  }
  foreach band $keepout_bands {
    lassign $band b1 b2 side name
    if {$side eq "west"} {
      # rows end at b1: the pair covers the band if it reaches past b1
      # without lying wholly over the macro
      if {$x2 > $b1 - $PDN_M7_ROW_END_MARGIN && $x1 < $b1 + $MACRO_HALO} {
        set shift [expr {$b1 - $PDN_M7_ROW_END_MARGIN - $x2}]
      } else {
        continue
      }
    } else {
      if {$x1 < $b2 + $PDN_M7_ROW_END_MARGIN && $x2 > $b2 - $MACRO_HALO} {
        set shift [expr {$b2 + $PDN_M7_ROW_END_MARGIN - $x1}]
      } else {
        continue
      }
    }
    set offset [expr {$offset + $shift}]
    set x1 [expr {$x1 + $shift}]
    set x2 [expr {$x2 + $shift}]
    incr moved
    puts [format "M7 pair %d moved %+.3f um off the %s keep-out of %s" $k $shift $side $name]
  }
  add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
    -pitch $PDN_M7_PITCH -offset $offset -number_of_straps 1 -snap_to_grid -extend_to_boundary
}
puts "$moved of $k M7 pairs moved off a keep-out"
add_pdn_connect -grid core -layers {M1 M2}
# A pitch on the cuts keeps the V6 cuts 45 nm apart, as the deck needs.
add_pdn_connect -grid core -layers {M2 M7} -min_width_layers {M3 M4 M5 M6} -cut_pitch $PDN_CUT_PITCH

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

# Lay the M7 edge straps and their pins
#
# The top level joins the block on M7 alone. At the north and south edges it
# takes the ends of the M7 straps; at the west and east edges, where the
# sequencer and the ALU abut, it takes an M7 strap of each net in the die
# margin, which every M6 strap of that net joins. Each edge strap carries one
# pin along its whole length.
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_width [expr {round($PDN_M7_WIDTH * $dbu)}]
set edge_gap [expr {round($PDN_EDGE_GAP * $dbu)}]
set edge_inset [expr {round($PDN_EDGE_INSET * $dbu)}]
set west_x [expr {[$die xMin] + $edge_inset}]
set east_x [expr {[$die xMax] - $edge_inset - $edge_width}]
set edge_straps(VDD) [list [list $west_x [expr {$west_x + $edge_width}]] \
  [list [expr {$east_x - $edge_width - $edge_gap}] [expr {$east_x - $edge_gap}]]]
set edge_straps(VSS) [list [list [expr {$west_x + $edge_width + $edge_gap}] [expr {$west_x + 2 * $edge_width + $edge_gap}]] \
  [list $east_x [expr {$east_x + $edge_width}]]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [lindex [$net getBTerms] 0]
  foreach strap $edge_straps($net_name) {
    lassign $strap sx1 sx2
    foreach other $m7_straps(VDD) {
      lassign $other ox1 ox2
      if {$sx1 < $ox2 + $edge_gap && $ox1 < $sx2 + $edge_gap} {
        error "the $net_name edge strap at [expr {$sx1 / $dbu}] um comes too close to an M7 strap"
      }
    }
    foreach other $m7_straps(VSS) {
      lassign $other ox1 ox2
      if {$sx1 < $ox2 + $edge_gap && $ox1 < $sx2 + $edge_gap} {
        error "the $net_name edge strap at [expr {$sx1 / $dbu}] um comes too close to an M7 strap"
      }
    }
    odb::dbSBox_create $swire $m7 $sx1 [$die yMin] $sx2 [$die yMax] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m7 $sx1 [$die yMin] $sx2 [$die yMax]
    $pin setPlacementStatus FIRM
    lappend m7_straps($net_name) $strap
  }
}

# Lay the M6 straps and their vias to M7
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps 0
  set vias 0
  for {set y $start_y($net_name)} {$y + $half_width < [$core yMax]} {incr y $strap_pitch} {
    set low [expr {$y - $half_width}]
    set high [expr {$y + $half_width}]
    odb::dbSBox_create $swire $m6 [$die xMin] $low [$die xMax] $high STRIPE
    incr straps
    foreach strap $m7_straps($net_name) {
      lassign $strap sx1 sx2
      odb::dbSBox_create $swire $row_via [expr {($sx1 + $sx2) / 2}] $y STRIPE
      incr vias
    }
  }
  puts "$net_name: $straps M6 straps, $vias vias to M7"
}

# Check that the M6 pins keep clear of the straps
set clearance [expr {round($PIN_STRAP_CLEARANCE * $dbu)}]
set strap_rows {}
foreach net_name {VDD VSS} {
  for {set y $start_y($net_name)} {$y + $half_width < [$core yMax]} {incr y $strap_pitch} {
    lappend strap_rows [expr {$y - $half_width - $clearance}] [expr {$y + $half_width + $clearance}]
  }
}
set m6_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      incr m6_pins
      foreach {low high} $strap_rows {
        if {[$box yMax] > $low && [$box yMin] < $high} {
          error "pin [$bterm getName] on M6 comes within $PIN_STRAP_CLEARANCE um of an M6 strap"
        }
      }
    }
  }
}
puts "$m6_pins pins on M6 keep $PIN_STRAP_CLEARANCE um from the straps"

# Join every SRAM supply stripe to the M6 straps
#
# The grid generator runs again, on the wires laid so far, with only the
# macros' grids. M5 stripes across each macro take every M4 supply stripe of
# their net, so that the macro's current enters along its whole height and not
# only where an M6 strap lies over an M4 stripe of its own net.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name laid
foreach master_name $MACRO_MASTERS {
  define_pdn_grid -name $master_name -macro -cells $master_name -voltage_domains CORE \
    -halo "$MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO"
  add_pdn_stripe -grid $master_name -layer M5 -width $PDN_SRAM_M5_WIDTH -spacing $PDN_SRAM_M5_SPACING \
    -pitch $PDN_SRAM_M5_PITCH -offset $PDN_SRAM_M5_OFFSET -starts_with POWER
  add_pdn_connect -grid $master_name -layers {M4 M5} -cut_pitch $PDN_CUT_PITCH -dont_use_vias {.*widePWR.*}
  add_pdn_connect -grid $master_name -layers {M5 M6} -cut_pitch $PDN_CUT_PITCH -dont_use_vias {.*widePWR.*}
}
pdngen -failed_via_report $REPORTS_DIR/3_pdn_failed_sram_vias.rpt
global_connect

# Check that every supply pin reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
write_stage 3_pdn
