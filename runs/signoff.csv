name,figure,value
abe_tile,bench_cycles_per_row,5
abe_tile,cell_area_um2,5579.12
abe_tile,core_area_um2,8199.79
abe_tile,die_area_um2,8398.08
abe_tile,excepted_endpoints,0
abe_tile,exceptions,2
abe_tile,hold_slack_ns,0.013537
abe_tile,period_ns,1.1765
abe_tile,power_mw,9.60356
abe_tile,setup_slack_ns,0.029776
abe_tile,synth_cells,27534
abe_tile,timed_endpoints,32312
abe_tile,wire_length_um,264098
