tb/crossing/isu_sync_model.sv
rtl/isu_reset_sync.sv
rtl/isu_ahb.sv
tb/crossing/isu_ahb_crossing_tb.sv
