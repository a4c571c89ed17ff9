name,figure,value
jtb,bench_cycles,3479
jtb,bench_indexes_per_cycle,8
jtb,bench_patch_latency_max,7
jtb,cell_area_um2,14245.4
jtb,core_area_um2,39707.4
jtb,die_area_um2,41536.6
jtb,excepted_endpoints,1855
jtb,exceptions,14
jtb,hold_slack_ns,0.008838
jtb,max_delays_ns,11.176
jtb,period_ns,1.176
jtb,power_mw,127.977
jtb,setup_slack_ns,0.015904
jtb,synth_cells,82326
jtb,timed_endpoints,70802
jtb,wire_length_um,1.10756e+06
jtb_c,bench_cycles,3479
jtb_c,bench_indexes_per_cycle,8
jtb_c,bench_patch_latency_max,7
jtb_c,cell_area_um2,14352
jtb_c,core_area_um2,39707.4
jtb_c,die_area_um2,41536.6
jtb_c,excepted_endpoints,1855
jtb_c,exceptions,14
jtb_c,hold_slack_ns,0.003838
jtb_c,max_delays_ns,11.176
jtb_c,period_ns,1.176
jtb_c,power_mw,128.03
jtb_c,setup_slack_ns,0.01411
jtb_c,synth_cells,82112
jtb_c,timed_endpoints,70802
jtb_c,wire_length_um,1.11091e+06
