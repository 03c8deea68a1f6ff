name,figure,value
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
