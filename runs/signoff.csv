name,figure,value
jtb,bench_cycles,3470
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,12607.4
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1855
jtb,exceptions,14
jtb,hold_slack_ns,0.008276
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,126.98
jtb,setup_slack_ns,0.024588
jtb,synth_cells,69103
jtb,timed_endpoints,69802
jtb,wire_length_um,908684
jtb_b,bench_cycles,3470
jtb_b,bench_indexes_per_cycle,8
jtb_b,bench_patch_latency_max,7
jtb_b,cell_area_um2,12637.4
jtb_b,core_area_um2,39707.4
jtb_b,die_area_um2,41536.6
jtb_b,excepted_endpoints,1855
jtb_b,exceptions,14
jtb_b,hold_slack_ns,0.00457
jtb_b,instance_change_pct,0.404199
jtb_b,max_delays_ns,11.176
jtb_b,period_ns,1.176
jtb_b,power_mw,126.995
jtb_b,setup_slack_ns,0.023914
jtb_b,synth_cells,69103
jtb_b,timed_endpoints,69802
jtb_b,wire_length_um,909335
