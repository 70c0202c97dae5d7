# Lane-pair issue slice limits, first ECO

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# Seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

# Core and fabric clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# West edge: sequencer
[[timing.port]]
name = ["bundle_*", "const_*", "fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# East edge: ALU
[[timing.port]]
name = "alu_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# North edge: AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Throughput, latency and memories
[[goal]]
figure = "bench_operands_per_cycle"
min = 30.0

[[goal]]
figure = "bench_max_issue_latency_cycles"
max = 9

[[goal]]
figure = "issue_latency_spread"
value = "bench_max_issue_latency_cycles - bench_min_issue_latency_cycles"
max = 0

[[goal]]
figure = "macro_area_um2"
min = 12640

# Outline at RTL freeze: 47% utilization after placement
[[goal]]
figure = "die_area_um2"
max = 53700
