name,figure,value
jtb,bench_cycles,3470
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,13224.7
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1855
jtb,exceptions,14
jtb,hold_slack_ns,0.010073
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,127.218
jtb,setup_slack_ns,0.029194
jtb,synth_cells,74299
jtb,timed_endpoints,70796
jtb,wire_length_um,975915
jtb_b,bench_cycles,3470
jtb_b,bench_indexes_per_cycle,8
jtb_b,bench_patch_latency_max,7
jtb_b,cell_area_um2,13332.6
jtb_b,core_area_um2,39707.4
jtb_b,die_area_um2,41536.6
jtb_b,excepted_endpoints,1855
jtb_b,exceptions,14
jtb_b,hold_slack_ns,0.005102
jtb_b,instance_change_pct,1.38462
jtb_b,max_delays_ns,11.176
jtb_b,period_ns,1.176
jtb_b,power_mw,127.266
jtb_b,setup_slack_ns,0.030215
jtb_b,synth_cells,74299
jtb_b,timed_endpoints,70796
jtb_b,wire_length_um,978571
