tb/isu_collector_check.sv
