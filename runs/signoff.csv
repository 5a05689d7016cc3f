name,figure,value
abe_engine,bench_cycles_per_row,5
abe_engine,cell_area_um2,4521.36
abe_engine,core_area_um2,230193
abe_engine,die_area_um2,244434
abe_engine,excepted_endpoints,72
abe_engine,exceptions,7
abe_engine,hold_slack_ns,0.011619
abe_engine,max_delays_ns,11.1765
abe_engine,period_ns,1.1765
abe_engine,power_mw,217.27
abe_engine,setup_slack_ns,0.059187
abe_engine,synth_cells,21364
abe_engine,timed_endpoints,48294
abe_engine,wire_length_um,874439
abe_engine-2.0,bench_cycles_per_row,5
abe_engine-2.0,cell_area_um2,4442.67
abe_engine-2.0,core_area_um2,230193
abe_engine-2.0,die_area_um2,244434
abe_engine-2.0,excepted_endpoints,72
abe_engine-2.0,exceptions,7
abe_engine-2.0,hold_slack_ns,0.018133
abe_engine-2.0,max_delays_ns,11.1765
abe_engine-2.0,period_ns,1.1765
abe_engine-2.0,power_mw,215.068
abe_engine-2.0,setup_slack_ns,0.031331
abe_engine-2.0,synth_cells,21408
abe_engine-2.0,timed_endpoints,48302
abe_engine-2.0,wire_length_um,875862
abe_engine-2.1,bench_cycles_per_row,5
abe_engine-2.1,cell_area_um2,4442.67
abe_engine-2.1,core_area_um2,230193
abe_engine-2.1,die_area_um2,244434
abe_engine-2.1,excepted_endpoints,72
abe_engine-2.1,exceptions,7
abe_engine-2.1,hold_slack_ns,0.018126
abe_engine-2.1,max_delays_ns,11.1765
abe_engine-2.1,period_ns,1.1765
abe_engine-2.1,power_mw,215.069
abe_engine-2.1,setup_slack_ns,0.031633
abe_engine-2.1,synth_cells,21414
abe_engine-2.1,timed_endpoints,48302
abe_engine-2.1,wire_length_um,876080
abe_engine-eco,bench_cycles_per_row,5
abe_engine-eco,cell_area_um2,4535.63
abe_engine-eco,core_area_um2,230193
abe_engine-eco,die_area_um2,244434
abe_engine-eco,excepted_endpoints,72
abe_engine-eco,exceptions,7
abe_engine-eco,hold_slack_ns,0.011584
abe_engine-eco,max_delays_ns,11.1765
abe_engine-eco,period_ns,1.1765
abe_engine-eco,power_mw,217.304
abe_engine-eco,setup_slack_ns,0.056834
abe_engine-eco,synth_cells,21537
abe_engine-eco,timed_endpoints,48302
abe_engine-eco,wire_length_um,875311
abe_tile,bench_cycles_per_row,5
abe_tile,cell_area_um2,5465.55
abe_tile,core_area_um2,8199.79
abe_tile,die_area_um2,8398.08
abe_tile,excepted_endpoints,0
abe_tile,exceptions,2
abe_tile,hold_slack_ns,0.016324
abe_tile,period_ns,1.1765
abe_tile,power_mw,9.54411
abe_tile,setup_slack_ns,0.02197
abe_tile,synth_cells,27489
abe_tile,timed_endpoints,32312
abe_tile,wire_length_um,257044
abe_tile-2.0,bench_cycles_per_row,5
abe_tile-2.0,cell_area_um2,5386.92
abe_tile-2.0,core_area_um2,8199.79
abe_tile-2.0,die_area_um2,8398.08
abe_tile-2.0,excepted_endpoints,0
abe_tile-2.0,exceptions,2
abe_tile-2.0,hold_slack_ns,0.009879
abe_tile-2.0,period_ns,1.1765
abe_tile-2.0,power_mw,9.4248
abe_tile-2.0,setup_slack_ns,0.018715
abe_tile-2.0,synth_cells,27489
abe_tile-2.0,timed_endpoints,32312
abe_tile-2.0,wire_length_um,256094
