name,figure,value
jtb,bench_cycles,3470
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,12747.1
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1855
jtb,exceptions,14
jtb,hold_slack_ns,0.010386
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,127.301
jtb,setup_slack_ns,0.010423
jtb,synth_cells,71454
jtb,timed_endpoints,69852
jtb,wire_length_um,933082
jtb_b,bench_cycles,3470
jtb_b,bench_indexes_per_cycle,8
jtb_b,bench_patch_latency_max,7
jtb_b,cell_area_um2,12848.5
jtb_b,core_area_um2,39707.4
jtb_b,die_area_um2,41536.6
jtb_b,excepted_endpoints,1855
jtb_b,exceptions,14
jtb_b,hold_slack_ns,0.005388
jtb_b,instance_change_pct,1.38229
jtb_b,max_delays_ns,11.176
jtb_b,period_ns,1.176
jtb_b,power_mw,127.349
jtb_b,setup_slack_ns,0.00359
jtb_b,synth_cells,71454
jtb_b,timed_endpoints,69852
jtb_b,wire_length_um,935582
jtb_fast,bench_cycles,3592
jtb_fast,bench_indexes_per_cycle,8
jtb_fast,bench_patch_latency_max,7
jtb_fast,cell_area_um2,13782.9
jtb_fast,core_area_um2,39707.4
jtb_fast,die_area_um2,41536.6
jtb_fast,excepted_endpoints,1855
jtb_fast,exceptions,14
jtb_fast,hold_slack_ns,0.007134
jtb_fast,max_delays_ns,11.052
jtb_fast,period_ns,1.052
jtb_fast,power_mw,142.725
jtb_fast,setup_slack_ns,0.011956
jtb_fast,synth_cells,69979
jtb_fast,timed_endpoints,69852
jtb_fast,wire_length_um,974524
