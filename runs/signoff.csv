name,figure,value
fde,bench_row_ends,34
fde,bench_scoring_cycles,34429
fde,bench_stage_evaluations,2340
fde,bench_stage_passes,740
fde,cell_area_um2,974333
fde,core_area_um2,2.84663e+06
fde,die_area_um2,2.99799e+06
fde,excepted_endpoints,19788
fde,exceptions,11
fde,hold_slack_ns,0.033036
fde,max_delays_ns,8
fde,period_ns,8.474
fde,power_mw,36.0712
fde,scoring_overrun_cycles,-2975
fde,setup_slack_ns,0.244143
fde,synth_cells,35399
fde,timed_endpoints,43322
fde,wire_length_um,2.6295e+06
fde-eco1,bench_row_ends,34
fde-eco1,bench_scoring_cycles,34429
fde-eco1,bench_stage_evaluations,2340
fde-eco1,bench_stage_passes,740
fde-eco1,cell_area_um2,992094
fde-eco1,core_area_um2,2.84663e+06
fde-eco1,die_area_um2,2.99799e+06
fde-eco1,excepted_endpoints,19508
fde-eco1,exceptions,11
fde-eco1,hold_slack_ns,0.049572
fde-eco1,max_delays_ns,8
fde-eco1,period_ns,8.474
fde-eco1,power_mw,58.71
fde-eco1,scoring_overrun_cycles,-2975
fde-eco1,setup_slack_ns,0.096474
fde-eco1,synth_cells,39236
fde-eco1,timed_endpoints,43127
fde-eco1,wire_length_um,2.61879e+06
