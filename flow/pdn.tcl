# Power grid and taps

source [file join [file dirname [info script]] load.tcl]

load_stage $RESULTS_DIR/2_floorplan.odb

# Cut rows around the macros and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The M1 rails join the M7 straps through via stacks. M6 carries no straps
# because the stacks at every rail crossing cut any M6 strap into pieces and a
# wide one covers rails of the other net (PDN-0179), so M6 is left to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET -snap_to_grid
add_pdn_connect -grid core -layers {M1 M7} -min_width_layers {M2 M3 M4 M5 M6}

# Join the bank supply stripes on M4 to the M7 straps above them
# A pitch on the V6 cuts keeps them apart, as the deck's V6 spacing needs.
define_pdn_grid -name banks -macro -cells [join $MACRO_MASTERS |] -voltage_domains CORE \
  -halo "$MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO"
add_pdn_connect -grid banks -layers {M4 M7} -cut_pitch $PDN_CUT_PITCH

pdngen -failed_via_report $REPORTS_DIR/3_pdn_failed_vias.rpt
global_connect

# Check that every supply pin reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
write_stage 3_pdn
