name,figure,value
jtb,bench_cycles,3470
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,14065.9
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1889
jtb,exceptions,14
jtb,hold_slack_ns,0.010963
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,130.082
jtb,setup_slack_ns,0.068766
jtb,synth_cells,71444
jtb,timed_endpoints,69726
jtb,wire_length_um,886029
