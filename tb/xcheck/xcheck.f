tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/xcheck/isu_slice_xcheck_tb.sv
