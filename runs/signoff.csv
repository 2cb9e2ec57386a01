name,figure,value
fde,bench_row_ends,34
fde,bench_scoring_cycles,34429
fde,bench_stage_evaluations,2340
fde,bench_stage_passes,740
fde,cell_area_um2,988140
fde,core_area_um2,2.8309e+06
fde,die_area_um2,2.98185e+06
fde,excepted_endpoints,19506
fde,exceptions,11
fde,hold_slack_ns,0.029372
fde,max_delays_ns,8
fde,period_ns,8.474
fde,power_mw,58.5613
fde,scoring_overrun_cycles,-2975
fde,setup_slack_ns,0.447382
fde,synth_cells,38667
fde,timed_endpoints,43102
fde,wire_length_um,2.62066e+06
