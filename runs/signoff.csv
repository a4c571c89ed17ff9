name,figure,value
jtb,bench_cycles,3470
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,13762.5
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1863
jtb,exceptions,14
jtb,hold_slack_ns,0.006321
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,128.51
jtb,setup_slack_ns,0.040003
jtb,synth_cells,65538
jtb,timed_endpoints,70454
jtb,wire_length_um,947199
jtb_b,bench_cycles,3470
jtb_b,bench_indexes_per_cycle,8
jtb_b,bench_patch_latency_max,7
jtb_b,cell_area_um2,13875.6
jtb_b,core_area_um2,39707.4
jtb_b,die_area_um2,41536.6
jtb_b,excepted_endpoints,1863
jtb_b,exceptions,14
jtb_b,hold_slack_ns,0.007219
jtb_b,instance_change_pct,1.67584
jtb_b,max_delays_ns,11.176
jtb_b,period_ns,1.176
jtb_b,power_mw,128.563
jtb_b,setup_slack_ns,0.040611
jtb_b,synth_cells,65538
jtb_b,timed_endpoints,70454
jtb_b,wire_length_um,950094
