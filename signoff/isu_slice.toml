# isu_slice sign-off configuration

include = "signoff/isu_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/isu_slice/1_synth.v"
def = "build/isu_slice/6_final.def"
gds = "build/isu_slice/6_final.gds"

# Seven-layer technology set-up, built by tech/make_tech.py
[platform]
lef = ["build/tech/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
