name,figure,value
issime_fce,bench_idle_end_ns,4123
issime_fce,bench_row_cycles,4096
issime_fce,cell_area_um2,12992.4
issime_fce,core_area_um2,67363.8
issime_fce,die_area_um2,68797.1
issime_fce,excepted_endpoints,429
issime_fce,exceptions,17
issime_fce,hold_slack_ns,0.003391
issime_fce,max_delays_ns,1
issime_fce,period_ns,1
issime_fce,power_mw,67.3981
issime_fce,setup_slack_ns,0.001406
issime_fce,synth_cells,86272
issime_fce,timed_endpoints,51284
issime_fce,wire_length_um,782217
