name,figure,value
jtb,bench_cycles,3479
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,14266.3
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1855
jtb,exceptions,14
jtb,hold_slack_ns,0.00705
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,128.127
jtb,setup_slack_ns,0.017762
jtb,synth_cells,82326
jtb,timed_endpoints,70802
jtb,wire_length_um,1.10271e+06
jtb_b,bench_cycles,3479
jtb_b,bench_indexes_per_cycle,8
jtb_b,bench_patch_latency_max,7
jtb_b,cell_area_um2,14370.6
jtb_b,core_area_um2,39707.4
jtb_b,die_area_um2,41536.6
jtb_b,excepted_endpoints,1855
jtb_b,exceptions,14
jtb_b,hold_slack_ns,0.003586
jtb_b,instance_change_pct,1.18464
jtb_b,max_delays_ns,11.176
jtb_b,period_ns,1.176
jtb_b,power_mw,128.174
jtb_b,setup_slack_ns,0.025457
jtb_b,synth_cells,82326
jtb_b,timed_endpoints,70802
jtb_b,wire_length_um,1.10542e+06
jtb_c,bench_cycles,3479
jtb_c,bench_indexes_per_cycle,8
jtb_c,bench_patch_latency_max,7
jtb_c,cell_area_um2,14370.6
jtb_c,core_area_um2,39707.4
jtb_c,die_area_um2,41536.6
jtb_c,excepted_endpoints,1855
jtb_c,exceptions,14
jtb_c,hold_slack_ns,0.003586
jtb_c,max_delays_ns,11.176
jtb_c,period_ns,1.176
jtb_c,power_mw,128.174
jtb_c,setup_slack_ns,0.025457
jtb_c,synth_cells,82112
jtb_c,timed_endpoints,70802
jtb_c,wire_length_um,1.10562e+06
jtb_fast,bench_cycles,3592
jtb_fast,bench_indexes_per_cycle,8
jtb_fast,bench_patch_latency_max,7
jtb_fast,cell_area_um2,14861.7
jtb_fast,core_area_um2,39707.4
jtb_fast,die_area_um2,41536.6
jtb_fast,excepted_endpoints,1855
jtb_fast,exceptions,14
jtb_fast,hold_slack_ns,0.006606
jtb_fast,max_delays_ns,11.052
jtb_fast,period_ns,1.052
jtb_fast,power_mw,143.266
jtb_fast,setup_slack_ns,0.013048
jtb_fast,synth_cells,83014
jtb_fast,timed_endpoints,70802
jtb_fast,wire_length_um,1.2309e+06
