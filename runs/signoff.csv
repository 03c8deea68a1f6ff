name,figure,value
abe_engine,bench_cycles,3946
abe_engine,bench_ds_per_kcycle_over_lanes,8000
abe_engine,cell_area_um2,5077.7
abe_engine,core_area_um2,65317.6
abe_engine,die_area_um2,66813.8
abe_engine,excepted_endpoints,332
abe_engine,exceptions,20
abe_engine,hold_slack_ns,0.013685
abe_engine,max_delays_ns,11.111
abe_engine,period_ns,1.111
abe_engine,power_mw,166.59
abe_engine,setup_slack_ns,0.017366
abe_engine,synth_cells,22320
abe_engine,timed_endpoints,32304
abe_engine,wire_length_um,915328
abe_tile,cell_area_um2,1686.51
abe_tile,core_area_um2,2704.18
abe_tile,die_area_um2,2718.88
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.009235
abe_tile,period_ns,1.111
abe_tile,power_mw,4.60354
abe_tile,setup_slack_ns,0.029987
abe_tile,synth_cells,11237
abe_tile,timed_endpoints,5336
abe_tile,wire_length_um,47769.4
