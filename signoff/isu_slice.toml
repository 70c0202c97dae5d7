# isu_slice sign-off configuration

include = ["signoff/isu_slice.limits.toml", "signoff/isu_slice.sources.toml"]
design = "design.json"
patience = 3

# The layout that is judged: -D layout=4_place judges the placed design
[vars]
layout = "6_final"

[files]
synth = "build/isu_slice/1_synth.v"
def = "build/isu_slice/$layout.def"
gds = "build/isu_slice/$layout.gds"

# Seven-layer technology set-up, built by tech/make_tech.py
[platform]
lef = ["build/tech/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# The saturation run, an extra bench because a bench has at most twelve runs
[[extra_bench]]
top = "isu_slice_tb"
files = ["tb/isu_model.sv", "tb/isu_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

[[mode]]
name = "func"
sdc = ["constraints/isu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bundle_ready", "const_ready", "fetch_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift: every port keeps at least the west edge's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "the core reset synchronizer takes both edges of rst_n on clk edges, so every core register takes the assertion and the release at the same edge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "u_core_reset.second_stage"]
to = ["u_ahb.u_core_running_sync.first_stage"]
modes = ["func"]
reason = "the fabric side's view of the core reset, taken from the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches core registers only through the test-mode reset mux, which synthesis builds with the consensus term (rst_n or second_stage); with test_mode at 0 the mux gives second_stage for every value of rst_n, so the core registers take both edges of the reset from the synchronizer's second stage at one clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_ahb.u_fabric_running_sync.first_stage"]
gated_by = ["u_core_reset.second_stage"]
reason = "the core's view of the fabric reset, cleared by the core reset"

# Register access handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.acknowledge_toggle"]
gated_by = ["u_ahb.u_fabric_running_sync.second_stage", "u_ahb.u_core_running_sync.second_stage", "u_core_reset.second_stage", "hresetn"]
reason = "toggle handshake; each end is cleared while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_address", "u_ahb.held_write", "u_ahb.held_write_data"]
reason = "held on hclk while the request toggle crosses, and read on clk only after its synchronizer shows the new request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data"]
to = ["u_ahb.hrdata"]
reason = "held on clk while the acknowledge toggle crosses, and read on hclk only after its synchronizer shows the answer"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata"]
reason = "word transfers only, so hsize and haddr[1:0] are ignored; only NONSEQ or SEQ starts a transfer; no register is wider than 12 bits"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
