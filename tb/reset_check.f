tb/isu_model.sv
tb/isu_reset_check_tb.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
