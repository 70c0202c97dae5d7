# isu_slice flow settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::$name $::env($name)
  } else {
    set ::$name $default
  }
}

# Design and folders
set DESIGN_NAME isu_slice
set FLOW_DIR [file normalize [file dirname [info script]]]
set ROOT_DIR [file dirname $FLOW_DIR]
setting RESULTS_DIR $ROOT_DIR/build/$DESIGN_NAME
setting REPORTS_DIR $RESULTS_DIR/reports
setting SYNTH_NETLIST $RESULTS_DIR/1_synth.v
setting SDC_FILE $ROOT_DIR/constraints/${DESIGN_NAME}_func.sdc
setting PYTHON python3

# Seven-layer technology and the ASAP7 kit
setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
setting TECH_DIR $ROOT_DIR/build/tech
set TECH_LEF $TECH_DIR/asap7_tech_7m.lef
set MAKE_TRACKS $TECH_DIR/make_tracks.tcl
set SET_RC_TCL $TECH_DIR/setRC.tcl
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
set FASTROUTE_TCL $TECH_DIR/fastroute.tcl
set ASAP7_USE_VT {R L SL}
set SC_LEF {}
set LIB_FILES {}
foreach vt $ASAP7_USE_VT {
  lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set MACRO_MASTERS {fakeram_256x128 fakeram_256x64}
set ADDITIONAL_LEFS {}
foreach master $MACRO_MASTERS {
  lappend ADDITIONAL_LEFS $PLATFORM_DIR/lef/$master.lef
  lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/$master.lib
}
set PLACE_SITE asap7sc7p5t
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7

# Floorplan: outline
# The core is sized from the cell and macro area at CORE_UTILIZATION with height
# over width CORE_ASPECT_RATIO. CORE_CELL_AREA, when given, stands for the
# standard-cell area in place of the netlist's, to size the core for a netlist
# that is still to grow.
#
# For the synthesized netlist the floorplan stage derives, in um from the
# core's corner:
#   core 178.794 x 286.200, die 183.114 x 290.520, margin 2.16
#   corner pairs 49.748 wide (two banks of 16.720 and a 16.308 channel)
#   south pairs 0 to 84, north pairs 202.200 to 286.200
#   west pairs 0 to 49.748, east pairs 129.046 to 178.794
#   constant banks 81.000 to 97.720, at the south and north edges
# The stage writes these numbers for the netlist in hand to
# reports/2_floorplan_plan.rpt.
set CORE_UTILIZATION 47
set CORE_ASPECT_RATIO 1.6
# Hold the outline that chip integration has placed (core 178.794 x 286.200 um).
# The netlist's own area, scaled as below, is 11,431 um2, just over the size
# that gives this core, and would add one row.
setting CORE_CELL_AREA 11408
# Scale the synthesized cell area to what placement holds, so that the core
# meets its utilization after placement: scan flops, taps, port buffers and
# repair took the netlist's 7,211 um2 to 11,316 um2 in run 6's placement.
set PLACED_AREA_FACTOR 1.57
set CORE_MARGIN 2.16

# Floorplan: macros
# Bank instances are found by master and by these name patterns. The first
# group of a bank pattern is the component, the second the quarter pair.
set BANK_PATTERN {u_bank_([xyzw])_([01])[./]u_ram$}
set CONST_PATTERN {const}
set BANK_COLUMNS {x y z w}
set MIRRORED_COLUMNS {x z}
# Corner pairs, west bank first; the west bank turns its pins east
set BANK_CORNERS {
  south_west {x1 y1}
  north_west {x0 y0}
  south_east {z1 w1}
  north_east {z0 w0}
}
set MACRO_HALO 1.08
# Keep abutting macros apart: the router found M4 spacing faults where the
# y and z columns and the stacked banks touched.
set MACRO_GAP 0.54
set MIN_ROW_WIDTH 14.0

# Floorplan: logic groups, for the plan report and the overview picture
# Each group lists glob patterns on register names. Logic in front of a
# register counts with that register's group. Unmatched logic counts with
# the crossbar.
set LOGIC_GROUPS {
  intake     {u_intake* u_fetch_buffer* u_bank_ctrl*}
  ahb        {u_ahb* u_core_reset*}
  collectors {u_collector*}
  crossbar   {u_crossbar* u_forward* u_issue*}
}

# Floorplan: pins
# The west and east pins stand between the corner pairs, on M4 and between
# the M6 straps on M6. The east edge has too many pins for that stretch, and
# its M6 pins also stand in front of the east pairs, whose SRAMs block only
# M1 to M4.
set PIN_STEPS {
  west {M4 0.144 M6 0.192}
  east {M4 0.144 M6 0.128}
}
set PIN_OVER_MACROS {east M6}
set PIN_LAYER_TOP M5
set PIN_STEP_TOP 0.192
set PIN_MACRO_CLEARANCE 0.5
set PIN_STRAP_CLEARANCE 0.1

# Power grid
# The top level can join the block only on M7 at its edges, since no layer
# lies above M7: the M7 straps at the north and south edges and an M7 edge
# strap of each net at the west and east edges, which every M6 strap joins.
# Both layers therefore run edge to edge, over the SRAMs too, and are sized
# close to the 25% track limit.
# The M6 straps are laid by the grid script and not by the grid generator,
# which finds no room for the other net's M2 to M7 stacks beside them. Each
# is centred on a rail of its own net, so that those stacks keep 0.099 um
# from it.
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set PDN_RAIL_WIDTH 0.018
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.544
set PDN_M7_PITCH 6.08
set PDN_M7_OFFSET 0.63
# Least distance of a moved M7 pair from a macro's keep-out band (grid script)
set PDN_M7_ROW_END_MARGIN 0.2
set PDN_CUT_PITCH 0.078
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 4.32
set PDN_M6_FIRST_VDD 2.43
set PDN_M6_VSS_OFFSET 2.43
# M7 edge straps in the west and east die margins
set PDN_EDGE_INSET 0.2
set PDN_EDGE_GAP 0.144
# M5 stripes over the SRAMs, from the macro's edge
set PDN_SRAM_M5_WIDTH 0.12
set PDN_SRAM_M5_SPACING 2.04
set PDN_SRAM_M5_PITCH 4.32
set PDN_SRAM_M5_OFFSET 1.0

# Scan
# Every DFFHQN flop becomes the SDFH of its size, which also has only QN, so
# each stage of a chain inverts.
set SCAN_SWAP_FROM {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set SCAN_SWAP_TO {SDFHx\1_ASAP7_75t_\2}
set SCAN_ENABLE_PORT scan_en
set SCAN_EXCLUDE {u_core_reset.*}

# Scan: chains
# Chains take the scan ports in the order of the clocks here, so clk has
# chains 0 to 15 and hclk chain 16. A synchronizer's first stage is always
# followed by its own second stage.
set SCAN_CHAINS {clk 16 hclk 1}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_SYNC_INSTANCES {*_sync}
set SCAN_GATE_PATTERN {^ICG}
set SCAN_GATE_CLOCK_PIN CLK

# Timing corners, from placement on
# Setup is repaired at SS and hold at FF. ASAP7 has one set of wire values,
# which both corners take.
set CORNERS {slow fast}
set FAST_LIB_FILES {}
foreach vt $ASAP7_USE_VT {
  foreach group {AO_${vt}VT_FF_nldm_211120.lib.gz INVBUF_${vt}VT_FF_nldm_220122.lib.gz
                 OA_${vt}VT_FF_nldm_211120.lib.gz SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
                 SEQ_${vt}VT_FF_nldm_220123.lib} {
    lappend FAST_LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach master $MACRO_MASTERS {
  lappend FAST_LIB_FILES $PLATFORM_DIR/lib/NLDM/$master.lib
}

# Placement
# The scan flops may be resized among themselves once swapped in.
set PLACE_DENSITY 0.50
set PLACE_SEED 1
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*}
# Free the delay cells for hold repair, which the weak-cell pattern above bars:
# the first layout took about 8,600 buffers for hold.
set HOLD_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Clock trees
# Clock wires are priced as M5, whose 19 ohm/um the routed trees mostly see,
# in place of the platform's 51. SRAM_CLOCK_LEAD (ps, slow corner) clocks the
# SRAMs early enough to cover most of their 50 ps input hold time.
set CTS_WIRE_LAYER M5
set CTS_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set SRAM_CLOCK_PIN clk
set SRAM_CLOCK_BUFFER BUFx8_ASAP7_75t_SL
set SRAM_CLOCK_LEAD 60
set SRAM_BUFFER_SHARE 0.5
# Delay cells that bring an early SRAM clock up to its target, one at a time
set SRAM_CLOCK_DELAY_CELL HB2xp67_ASAP7_75t_L
set SRAM_CLOCK_DELAY_LIMIT 6
set SRAM_GATE_CELL ICGx4_ASAP7_75t_R
set SRAM_CLOCK_TOLERANCE 10
set HOLD_SLACK_MARGIN 15
set CTS_MAX_SKEW 30
# Largest span of the registers on one leaf (um)
# At 40 um a leaf in the z-w channel drove flops 26 um from its buffer, and
# their routed clock slew at TT reached 71.3 ps against 60 ps (run 14).
set CTS_LEAF_SPAN 25

# Flow-only timing targets
# Time scan_en as a core input in the flow, so that its tree is buffered and
# the shift paths get hold repair; sign-off holds it by case analysis per mode.
# Hold from rst_n is checked too, since shift mode times it into the reset
# synchronizer, where sign-off found a 25 ps removal miss.
# Keep slews well inside the library's 320 ps, which the routed design broke
# on long nets that estimates had under the limit.
set FLOW_SCAN_ENABLE_DELAY 400
set FLOW_MAX_TRANSITION 150
set FLOW_PORT_HOLD_MARGIN 10
set FLOW_PORT_HOLD_PORTS {
  clk  {bundle_* const_* fetch_* res_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
        scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
  hclk {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[16]}
}

# Routing
# Detailed routing starts only from global routes with no overflow and from
# timing within these misses (ps).
set ROUTE_MAX_SETUP_MISS 100
set ROUTE_MAX_HOLD_MISS 20

# Repair on the routed database
# Rounds of repair on extracted parasitics, each routed and extracted again.
# The hold margin leaves 10 ps at the fast corner in sign-off, which reads
# hold about 2.5 ps worse than the router does, since the top level's flat
# timing reads a block's hold 4 to 6 ps worse than the block alone.
set ROUTED_REPAIR_ROUNDS 3
set ROUTED_HOLD_MARGIN 15

# Finishing
set FILL_CELLS {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
