name,figure,value
abe_engine,bench_cycles,4005
abe_engine,bench_ds_per_kcycle_over_lanes,8000
abe_engine,cell_area_um2,4906.59
abe_engine,core_area_um2,64896.5
abe_engine,die_area_um2,66483.1
abe_engine,excepted_endpoints,340
abe_engine,exceptions,20
abe_engine,hold_slack_ns,0.01083
abe_engine,max_delays_ns,11
abe_engine,period_ns,1
abe_engine,power_mw,182.276
abe_engine,setup_slack_ns,0.067859
abe_engine,synth_cells,22335
abe_engine,timed_endpoints,32488
abe_engine,wire_length_um,1.16998e+06
abe_tile,cell_area_um2,1701.69
abe_tile,core_area_um2,2709.08
abe_tile,die_area_um2,2727.51
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.012893
abe_tile,period_ns,1
abe_tile,power_mw,5.31044
abe_tile,setup_slack_ns,0.021909
abe_tile,synth_cells,11286
abe_tile,timed_endpoints,5352
abe_tile,wire_length_um,45020.7
