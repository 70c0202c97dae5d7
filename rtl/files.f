rtl/isu_clock_gate.sv
rtl/isu_sync.sv
rtl/isu_reset_sync.sv
rtl/isu_sram_256x128.sv
rtl/isu_sram_256x64.sv
rtl/isu_intake.sv
rtl/isu_bank_ctrl.sv
rtl/isu_collector.sv
rtl/isu_crossbar.sv
rtl/isu_forward.sv
rtl/isu_issue.sv
rtl/isu_fetch_buffer.sv
rtl/isu_ahb.sv
rtl/isu_slice.sv
