name,figure,value
isu_slice,bench_issue_latency_cycles,6
isu_slice,bench_operands_per_cycle,30
isu_slice,cell_area_um2,12288.1
isu_slice,core_area_um2,51109
isu_slice,die_area_um2,53135.5
isu_slice,excepted_endpoints,1653
isu_slice,exceptions,17
isu_slice,hold_slack_ns,0.005144
isu_slice,issue_latency_spread,0
isu_slice,max_delays_ns,3
isu_slice,period_ns,1
isu_slice,power_mw,90.7141
isu_slice,setup_slack_ns,0.040868
isu_slice,synth_cells,52572
isu_slice,timed_endpoints,58715
isu_slice,wire_length_um,1.25413e+06
