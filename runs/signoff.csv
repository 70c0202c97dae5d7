name,figure,value
isu_slice,bench_issue_latency_cycles,6
isu_slice,bench_operands_per_cycle,30
isu_slice,cell_area_um2,12652.8
isu_slice,core_area_um2,51170.8
isu_slice,die_area_um2,53198.3
isu_slice,excepted_endpoints,1653
isu_slice,exceptions,17
isu_slice,hold_slack_ns,0.015532
isu_slice,issue_latency_spread,0
isu_slice,max_delays_ns,3
isu_slice,period_ns,1
isu_slice,power_mw,74.0744
isu_slice,setup_slack_ns,0.049706
isu_slice,synth_cells,52338
isu_slice,timed_endpoints,58739
isu_slice,wire_length_um,1.16632e+06
isu_slice_eco1,bench_issue_latency_cycles,6
isu_slice_eco1,bench_operands_per_cycle,30
isu_slice_eco1,cell_area_um2,12911.7
isu_slice_eco1,core_area_um2,50997.2
isu_slice_eco1,die_area_um2,53021.1
isu_slice_eco1,excepted_endpoints,1655
isu_slice_eco1,exceptions,17
isu_slice_eco1,hold_slack_ns,0.013243
isu_slice_eco1,issue_latency_spread,0
isu_slice_eco1,max_delays_ns,3
isu_slice_eco1,period_ns,1
isu_slice_eco1,power_mw,77.0747
isu_slice_eco1,setup_slack_ns,0.027648
isu_slice_eco1,synth_cells,52543
isu_slice_eco1,timed_endpoints,58736
isu_slice_eco1,wire_length_um,1.3099e+06
