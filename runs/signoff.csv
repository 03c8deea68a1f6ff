name,figure,value
abe_engine,bench_cycles,3952
abe_engine,bench_ds_per_kcycle_over_lanes,8000
abe_engine,cell_area_um2,4764.44
abe_engine,core_area_um2,64896.5
abe_engine,die_area_um2,66483.1
abe_engine,excepted_endpoints,332
abe_engine,exceptions,20
abe_engine,hold_slack_ns,0.006581
abe_engine,max_delays_ns,11.111
abe_engine,period_ns,1.111
abe_engine,power_mw,169.198
abe_engine,setup_slack_ns,0.056318
abe_engine,synth_cells,22428
abe_engine,timed_endpoints,32316
abe_engine,wire_length_um,1.17706e+06
abe_tile,cell_area_um2,1691.6
abe_tile,core_area_um2,2674.79
abe_tile,die_area_um2,2692.98
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.009787
abe_tile,period_ns,1.111
abe_tile,power_mw,4.56144
abe_tile,setup_slack_ns,0.036383
abe_tile,synth_cells,11237
abe_tile,timed_endpoints,5336
abe_tile,wire_length_um,45201.9
