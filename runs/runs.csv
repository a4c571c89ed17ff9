run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct
r01,2026-12-22,46eee0f,3_place,86.2,0.0,25.4,,,92749,14259.2,51.9
r01,2026-12-22,46eee0f,6_final,39.3,0.0,7.1,138,0,109745,15505.3,55.0
r04,2026-12-22,46eee0f,5_route,45.5,0.0,9.3,157,0,102753,15009.6,53.8
r05,2026-12-22,b7ff292,3_place,33.1,0.0,25.1,,,91147,13455.8,52.5
r05,2026-12-22,b7ff292,6_final,16.6,0.0,9.3,76,0,97992,14155.8,54.3
