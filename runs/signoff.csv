name,figure,value
jtb,bench_cycles,3470
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,12627.7
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1855
jtb,exceptions,14
jtb,hold_slack_ns,0.010924
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,127.081
jtb,setup_slack_ns,0.023972
jtb,synth_cells,69103
jtb,timed_endpoints,69802
jtb,wire_length_um,899078
jtb_b,bench_cycles,3470
jtb_b,bench_indexes_per_cycle,8
jtb_b,bench_patch_latency_max,7
jtb_b,cell_area_um2,12741.8
jtb_b,core_area_um2,39707.4
jtb_b,die_area_um2,41536.6
jtb_b,excepted_endpoints,1855
jtb_b,exceptions,14
jtb_b,hold_slack_ns,0.006051
jtb_b,instance_change_pct,1.54494
jtb_b,max_delays_ns,11.176
jtb_b,period_ns,1.176
jtb_b,power_mw,127.129
jtb_b,setup_slack_ns,0.021331
jtb_b,synth_cells,69103
jtb_b,timed_endpoints,69802
jtb_b,wire_length_um,902195
jtb_c,bench_cycles,3470
jtb_c,bench_indexes_per_cycle,8
jtb_c,bench_patch_latency_max,7
jtb_c,cell_area_um2,12741.8
jtb_c,core_area_um2,39707.4
jtb_c,die_area_um2,41536.6
jtb_c,excepted_endpoints,1855
jtb_c,exceptions,14
jtb_c,hold_slack_ns,0.006051
jtb_c,max_delays_ns,11.176
jtb_c,period_ns,1.176
jtb_c,power_mw,127.13
jtb_c,setup_slack_ns,0.021331
jtb_c,synth_cells,70072
jtb_c,timed_endpoints,69802
jtb_c,wire_length_um,902462
jtb_fast,bench_cycles,3592
jtb_fast,bench_indexes_per_cycle,8
jtb_fast,bench_patch_latency_max,7
jtb_fast,cell_area_um2,13215.7
jtb_fast,core_area_um2,39707.4
jtb_fast,die_area_um2,41536.6
jtb_fast,excepted_endpoints,1855
jtb_fast,exceptions,14
jtb_fast,hold_slack_ns,0.008189
jtb_fast,max_delays_ns,11.052
jtb_fast,period_ns,1.052
jtb_fast,power_mw,142.403
jtb_fast,setup_slack_ns,0.014935
jtb_fast,synth_cells,71471
jtb_fast,timed_endpoints,69802
jtb_fast,wire_length_um,946062
