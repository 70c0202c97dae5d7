# isu_slice functional mode
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan off: functional mode runs with scan_en and test_mode at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the SRAM derate to 10%: the macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# West edge: sequencer
set core_outside [at_mean_arrival clk]
set west_inputs [get_ports {bundle_valid bundle_wave[*] bundle_data[*] const_valid const_addr[*] const_data[*] fetch_valid fetch_wave[*] fetch_reg[*] fetch_half fetch_qpair fetch_data[*]}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set west_outputs [get_ports {bundle_ready const_ready fetch_ready}]
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge: ALU
set east_outputs [get_ports {alu_valid alu_wave[*] alu_quarter[*] alu_illegal alu_operand[*] alu_opcode[*]}]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_input_delay {*}$core_outside -max 500 [get_ports {res_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {res_data[*]}]

# North edge: AHB-Lite slave
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# North edge: scan chains, 0 to 15 on clk and 16 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# Bound the crossings: every signal that crosses enters a two-flop synchronizer or is held stable while a synchronized toggle qualifies it, so only the wire delay matters, and one core period keeps it well inside the synchronizer's two cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Let hresetn reach the core's copy of it: it already uses 1,000 ps of its hclk cycle outside, and the core side only synchronizes it.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Drop hold between the asynchronous clocks: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the core reset: rst_n is asynchronous and reaches the reset synchronizer's first stage, and the consensus
# term of the test-mode reset mux, which leads to the core registers and the west ready outputs in this mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on the core reset: its synchronizer takes any arrival.
set_false_path -hold -from [get_ports rst_n]
