name,figure,value
abe_engine,bench_cycles,3952
abe_engine,bench_ds_per_kcycle_over_lanes,8000
abe_engine,cell_area_um2,4971.24
abe_engine,core_area_um2,64896.5
abe_engine,die_area_um2,66483.1
abe_engine,excepted_endpoints,332
abe_engine,exceptions,20
abe_engine,hold_slack_ns,0.009298
abe_engine,max_delays_ns,11.111
abe_engine,period_ns,1.111
abe_engine,power_mw,170.456
abe_engine,setup_slack_ns,0.047972
abe_engine,synth_cells,22428
abe_engine,timed_endpoints,32480
abe_engine,wire_length_um,1.18155e+06
abe_engine_eco,bench_cycles,3952
abe_engine_eco,bench_ds_per_kcycle_over_lanes,8000
abe_engine_eco,cell_area_um2,4971.24
abe_engine_eco,core_area_um2,64896.5
abe_engine_eco,die_area_um2,66483.1
abe_engine_eco,excepted_endpoints,336
abe_engine_eco,exceptions,20
abe_engine_eco,hold_slack_ns,0.006954
abe_engine_eco,max_delays_ns,11.111
abe_engine_eco,period_ns,1.111
abe_engine_eco,power_mw,170.46
abe_engine_eco,setup_slack_ns,0.047972
abe_engine_eco,synth_cells,22233
abe_engine_eco,timed_endpoints,32486
abe_engine_eco,wire_length_um,1.1821e+06
abe_tile,cell_area_um2,1712.89
abe_tile,core_area_um2,2674.79
abe_tile,die_area_um2,2692.98
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.009778
abe_tile,period_ns,1.111
abe_tile,power_mw,4.70019
abe_tile,setup_slack_ns,0.031345
abe_tile,synth_cells,11237
abe_tile,timed_endpoints,5352
abe_tile,wire_length_um,46087.3
