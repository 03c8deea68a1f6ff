name,figure,value
abe_engine,bench_cycles,4005
abe_engine,bench_ds_per_kcycle_over_lanes,8000
abe_engine,cell_area_um2,4986.3
abe_engine,core_area_um2,64896.5
abe_engine,die_area_um2,66483.1
abe_engine,excepted_endpoints,336
abe_engine,exceptions,20
abe_engine,hold_slack_ns,0.010544
abe_engine,max_delays_ns,11
abe_engine,period_ns,1
abe_engine,power_mw,183.44
abe_engine,setup_slack_ns,0.031431
abe_engine,synth_cells,22324
abe_engine,timed_endpoints,32488
abe_engine,wire_length_um,1.22567e+06
abe_tile,cell_area_um2,1713.32
abe_tile,core_area_um2,2709.08
abe_tile,die_area_um2,2727.51
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.013293
abe_tile,period_ns,1
abe_tile,power_mw,5.31754
abe_tile,setup_slack_ns,0.024294
abe_tile,synth_cells,11312
abe_tile,timed_endpoints,5352
abe_tile,wire_length_um,45028.9
