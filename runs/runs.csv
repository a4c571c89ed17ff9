run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct
r01,2026-12-22,46eee0f,3_place,86.2,0.0,25.4,,,92749,14259.2,51.9
r01,2026-12-22,46eee0f,6_final,39.3,0.0,7.1,138,0,109745,15505.3,55.0
r04,2026-12-22,46eee0f,5_route,45.5,0.0,9.3,157,0,102753,15009.6,53.8
r05,2026-12-22,b7ff292,3_place,33.1,0.0,25.1,,,91147,13455.8,52.5
r05,2026-12-22,b7ff292,6_final,16.6,0.0,9.3,76,0,97992,14155.8,54.3
r06a,2026-12-23,5b65888,3_place,22.5,0.0,23.8,,,91280,13376.8,52.3
r06a,2026-12-23,5b65888,6_final,41.0,0.0,10.0,65,0,98533,14082.0,54.2
r06b,2026-12-23,edd1d52,3_place,37.8,0.0,23.1,,,91361,13385.1,52.4
r06b,2026-12-23,edd1d52,6_final,35.6,0.0,10.7,56,0,99092,14127.9,54.3
r06c,2026-12-23,a8b3026,3_place,56.5,0.0,23.9,,,90534,13402.2,52.4
r06c,2026-12-23,a8b3026,6_final,49.6,0.0,5.5,26,3,97719,14034.4,54.0
r07a,2026-12-23,55faf9a,3_place,55.9,0.0,26.3,,,90947,13433.2,50.8
r07a,2026-12-23,55faf9a,6_final,45.2,0.0,10.6,33,0,98491,14098.8,52.4
r07b,2026-12-23,22d1217,3_place,55.9,0.0,26.3,,,90947,13433.2,50.8
r07b,2026-12-23,22d1217,6_final,42.3,0.0,7.1,31,0,98199,14076.7,52.4
r08a,2026-12-23,c692bd8,3_place,55.9,0.0,26.3,,,90947,13433.2,50.8
r08a,2026-12-23,c692bd8,6_final,66.7,0.0,11.2,34,0,98423,14065.9,52.4
r08b,2026-12-23,c692bd8,3_place,55.9,0.0,26.3,,,90947,13433.2,50.8
r08b,2026-12-23,c692bd8,6_final,66.7,0.0,11.2,34,0,98423,14065.9,52.4
b02,2026-12-23,590ea30,eco_final,66.7,0.0,8.0,,0,99833,14168.0,52.6
r10a,2026-12-23,d8ba4c1,6_final,26.5,0.0,10.4,151,0,98345,14095.6,52.5
r10b,2026-12-23,359a8bf,6_final,15.1,0.0,10.4,115,0,99591,14126.1,52.5
r10c,2026-12-23,a99aa45,6_final,10.4,0.0,10.6,128,0,99484,14133.2,52.6
r10d,2026-12-23,a99aa45,6_final,8.8,0.0,10.4,115,0,99305,14104.5,52.5
r10e,2026-12-23,a99aa45,6_final,9.5,0.0,10.3,139,0,99098,14064.0,52.4
r10f,2026-12-23,b086635,6_final,27.1,0.0,10.4,128,0,97694,14049.0,52.3
r11,2026-12-23,56842e1,6_final,27.5,0.0,14.4,79,0,98036,14071.2,52.4
r11,2026-12-23,56842e1,eco_final,27.5,0.0,9.4,,0,99369,14168.5,52.6
r11b,2026-12-23,917692a,6_final,27.5,0.0,14.4,79,0,98036,14071.2,52.4
r11b,2026-12-23,917692a,eco_final,27.5,0.0,9.4,,0,99369,14168.5,52.6
r12a,2026-12-23,72b56da+changes,6_final,60.5,0.0,9.7,519,0,93384,13789.4,51.7
r12m10,2026-12-23,72b56da+changes,6_final,41.4,0.0,9.1,414,0,92127,13761.8,51.6
r12m0,2026-12-23,72b56da+changes,6_final,23.9,0.0,4.3,557,0,92940,13793.0,51.7
r12b,2026-12-23,e82e1b6,6_final,31.4,0.0,8.8,462,0,92349,13762.5,51.6
r12c,2026-12-23,1774d01,6_final,41.7,0.0,10.2,634,0,90011,13501.8,50.9
r13,2026-12-23,c4ea9d4,6_final,31.4,0.0,8.8,462,0,92349,13762.5,51.6
r13,2026-12-23,c4ea9d4,eco_final,31.1,0.0,8.0,,0,93912,13874.9,51.9
b04,2026-12-23,4a291f2,eco_final,39.4,0.0,8.0,,0,93923,13875.6,
r14,2026-12-23,4d2aaa4,6_final,31.4,0.0,8.8,462,0,92349,13762.5,51.6
r14,2026-12-23,4d2aaa4,eco_final,39.4,0.0,8.0,,0,93923,13875.6,51.9
b05b,2026-12-24,2b86611,eco_final,39.4,0.0,8.0,,0,93923,13875.6,
b05c,2026-12-24,487412d,eco_final,39.3,0.0,5.0,,0,93805,13868.6,
r16,2026-12-24,577f325,6_final,31.4,0.0,8.8,462,0,92349,13762.5,51.6
r16a,2026-12-24,577f325,5_route,31.4,0.0,8.8,462,0,92349,13762.5,51.6
r16b,2026-12-24,577f325,5_route,31.0,0.0,15.2,462,0,94301,13879.9,51.9
r16c,2026-12-24,577f325,5_route,31.3,0.0,8.5,462,3,92275,13758.3,51.6
r16d,2026-12-24,577f325,5_route,241.3,0.0,8.7,492,0,92138,13741.1,51.5
r15a,2026-12-24,b6e5c88,5_route,21.6,0.0,5.3,148,3,102395,12896.7,49.4
r15b,2026-12-24,b6e5c88,6_final,34.0,0.0,6.9,109,0,101591,12713.3,48.9
r15c,2026-12-24,b6e5c88,6_final,16.9,0.0,10.1,109,0,101704,12603.5,48.7
r15d,2026-12-24,b6e5c88,6_final,21.3,0.0,5.8,180,0,101494,12714.5,49.0
r15e,2026-12-24,b6e5c88,6_final,18.5,0.0,10.1,176,0,100940,12581.6,48.6
r15f,2026-12-24,b6e5c88,6_final,20.4,0.0,9.8,241,0,101488,12632.3,48.7
r15g,2026-12-24,b6e5c88,6_final,16.9,0.0,10.1,176,0,100940,12582.4,48.6
r15h,2026-12-24,aaa7b81,6_final,10.8,0.0,10.6,222,0,101518,12607.4,48.7
r15i,2026-12-24,b6e5c88,6_final,6.2,0.0,7.7,109,0,101734,12588.4,48.6
r15j,2026-12-24,b6e5c88,3_place,43.0,0.0,21.4,,,91091,12042.2,47.3
r16e,2026-12-24,eebbc8f,6_final,23.8,0.0,8.2,425,0,92278,13762.5,51.6
r16f,2026-12-24,eebbc8f,5_route,25.4,0.0,7.8,425,0,92260,13761.6,51.6
r16g,2026-12-24,eebbc8f,5_route,25.4,0.0,8.3,425,0,92273,13762.3,51.6
r18,2026-12-24,88fd304,6_final,10.8,0.0,10.6,222,0,101518,12607.4,48.7
r18,2026-12-24,88fd304,eco_final,10.8,0.0,5.7,,0,101930,12637.4,48.8
r21,2026-12-24,e5f2d53,3_place,26.6,0.0,23.3,,,91053,12049.6,47.3
r22,2026-12-24,6e84929,4_cts,41.9,0.0,6.0,,,98428,12554.5,48.5
r20a,2026-12-24,ca50bee,6_final,10.8,0.0,10.6,222,0,101518,12607.4,48.7
r20b,2026-12-24,ca50bee,6_final,12.0,0.0,10.2,261,0,89304,13395.0,50.7
r25,2026-12-24,30a5b86,6_final,15.7,0.0,11.7,220,0,101232,12627.7,48.7
r25,2026-12-24,30a5b86,eco_final,16.6,0.0,7.1,,0,102787,12741.8,49.0
r25,2026-12-24,30a5b86,eco_c_final,16.5,0.0,7.1,,0,102787,12741.8,49.0
r26b,2026-12-24,f8eeeeb,6_final,15.7,0.0,11.7,220,0,101232,12627.7,48.7
r26d,2026-12-24,a5a49fc,6_final,11.8,0.0,7.3,213,0,101218,12588.2,48.6
f01,2026-12-24,e85b63b,3_place,-103.1,-306.4,18.8,,,95286,12435.1,48.2
f01,2026-12-24,e85b63b,4_cts,-105.7,-935.2,0.3,,,117016,13907.1,52.0
f02,2026-12-24,0d6ca3b,4_cts,-23.4,-79.4,0.4,,,118624,13821.7,51.7
f03,2026-12-24,6f187ba,4_cts,-20.7,-41.5,4.8,,,118528,13842.1,51.8
f04,2026-12-24,825e724,6_final,11.1,0.0,8.9,353,0,104594,13512.3,51.0
f05,2026-12-24,40e1fb1,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f07,2026-12-24,6df8e5d,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f08b,2026-12-24,676181f,4_cts,-10.5,-29.6,5.0,,,111568,13729.1,51.5
f08b,2026-12-24,676181f,6_final,14.2,0.0,8.8,354,0,115307,13966.0,52.1
f08,2026-12-24,b8626cd,4_cts,5.0,0.0,4.0,,,100999,13231.2,50.3
f08,2026-12-24,b8626cd,6_final,5.7,0.0,7.5,212,0,105024,13551.8,51.1
f08c,2026-12-24,4c689fd,4_cts,2.9,0.0,-1.0,,,100444,13203.3,50.2
f08c,2026-12-24,4c689fd,6_final,5.6,0.0,8.3,417,0,104746,13523.7,51.0
r27,2026-12-25,ede3379,6_final,15.7,0.0,11.7,220,0,101232,12627.7,48.7
r27,2026-12-25,ede3379,eco_final,16.6,0.0,7.1,,0,102787,12741.8,49.0
r27,2026-12-25,ede3379,eco_c_final,16.5,0.0,7.1,,0,102787,12741.8,49.0
r27f,2026-12-25,ede3379,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f09,2026-12-25,37b5e11,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f10,2026-12-25,37b5e11,4_cts,5.0,0.0,4.0,,,100999,13231.2,50.3
f10,2026-12-25,37b5e11,6_final,5.7,0.0,7.5,212,0,105024,13551.8,51.1
f11,2026-12-25,37b5e11,4_cts,7.3,0.0,-2.7,,,98285,13137.8,50.0
f11,2026-12-25,37b5e11,6_final,6.1,0.0,8.6,360,0,102268,13174.9,50.1
f12a,2026-12-25,4d9b9b9,4_cts,-10.5,-29.6,5.0,,,111568,13729.1,51.5
f12a,2026-12-25,4d9b9b9,6_final,14.2,0.0,8.8,354,0,115307,13966.0,52.1
f12b,2026-12-25,c3dde05,4_cts,-2.3,-4.6,5.5,,,108613,13529.1,51.0
f12b,2026-12-25,c3dde05,6_final,20.0,0.0,8.6,513,0,112590,13791.3,51.7
f13_base,2026-12-25,c649b86,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f13_threads1,2026-12-25,cf1b61d,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f13_decode_west,2026-12-25,c649b86,6_final,25.9,0.0,7.2,466,0,115242,13894.8,51.9
f13_fifo_east,2026-12-25,c649b86,6_final,23.9,0.0,8.2,285,0,102499,13459.0,50.8
f13_cone_south,2026-12-25,c649b86,4_cts,-17.0,-25.2,0.4,,,110317,13660.8,51.3
f13_cone_west,2026-12-25,9d98d3f,6_final,21.3,0.0,8.2,292,0,102337,13480.3,50.9
f13_density_low,2026-12-25,c649b86,6_final,9.5,0.0,6.1,269,0,103332,13521.7,51.0
f14a,2026-12-25,c649b86,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
f14b,2026-12-25,c649b86,6_final,7.2,0.0,8.9,399,0,102989,13215.7,50.2
k03,2026-12-25,c332f0f,6_final,16.2,0.0,10.5,427,0,101463,12651.8,48.8
k02_d60,2026-12-25,cd7c365,6_final,19.7,0.0,11.0,191,0,101814,12641.0,48.8
k02_d64,2026-12-25,cd7c365,6_final,17.3,0.0,10.0,335,0,100235,12546.2,48.5
k05_base,2026-12-25,8fdbf0c,6_final,16.2,0.0,10.5,427,0,101463,12651.8,48.8
k05_base,2026-12-25,8fdbf0c,eco_final,12.3,0.0,5.6,,0,102949,12760.5,
r29,2026-12-25,549de3b,3_place,37.9,0.0,17.8,,,94193,12243.6,47.8
r29,2026-12-25,549de3b,4_cts,28.1,0.0,6.6,,,98286,12733.3,49.0
r29,2026-12-25,549de3b,5_route,26.7,0.0,7.6,285,0,100862,12882.7,49.4
r29,2026-12-25,549de3b,6_final,29.5,0.0,8.8,285,0,100906,12885.1,49.4
r29,2026-12-25,549de3b,eco_final,29.3,0.0,3.8,,0,102328,12989.6,
r29x,2026-12-25,549de3b,5_2_recover,3.7,0.0,9.7,,0,101280,12759.0,49.1
r29f,2026-12-25,549de3b,4_cts,-18.3,-44.4,-1.1,,,107083,13505.3,50.9
r29f,2026-12-25,549de3b,5_route,11.4,0.0,8.1,412,0,110895,13737.3,51.5
r29f,2026-12-25,549de3b,6_final,13.4,0.0,7.6,412,0,110934,13739.0,51.5
r30a,2026-12-25,0467339,4_cts,-1.2,-1.2,6.5,,,102079,12814.1,49.2
r30a2,2026-12-25,0467339,4_cts,-0.4,-0.4,6.1,,,97749,12704.9,48.9
r30b,2026-12-25,0467339,5_2_recover,9.9,0.0,9.6,,0,,12758.7,
r30b2,2026-12-25,0467339,5_2_recover,12.8,0.0,10.0,,0,,12759.6,
r30c,2026-12-25,0467339,6_final,14.3,0.0,11.0,222,0,101018,12734.2,49.0
r30d,2026-12-25,0467339,5_2_recover,14.0,0.0,7.8,320,0,100846,12735.0,49.0
r30,2026-12-25,fd3fbb7,6_final,13.1,0.0,10.5,284,0,101277,12751.8,49.0
r30f,2026-12-25,d879c5f,6_final,18.4,0.0,10.4,278,0,101132,12747.1,49.0
r31,2026-12-26,d879c5f,6_final,18.4,0.0,10.4,278,0,101132,12747.1,49.0
r31,2026-12-26,d879c5f,eco_final,13.0,0.0,5.4,,0,102511,12848.5,
r31f,2026-12-26,d879c5f,6_final,16.3,0.0,7.2,408,0,112286,13782.9,51.6
d02e,2026-12-26,c74b7a0,3_place,22.2,0.0,20.8,,,100830,12837.7,49.3
d02e,2026-12-26,c74b7a0,5_route,44.5,0.0,7.9,350,0,111817,13615.8,51.2
d02e,2026-12-26,c74b7a0,6_final,24.2,0.0,10.9,350,0,112193,13513.6,51.0
d02f,2026-12-26,2d4e391,3_place,62.6,0.0,18.9,,,97844,12663.7,48.8
d02f,2026-12-26,2d4e391,4_cts,27.7,0.0,7.1,,,104930,13155.8,50.1
d02f,2026-12-26,2d4e391,5_route,39.4,0.0,8.9,281,0,107251,13318.8,50.5
r32,2026-12-26,2552e04,3_place,62.6,0.0,18.9,,,97844,12663.7,48.8
r32,2026-12-26,2552e04,6_final,27.0,0.0,10.1,281,0,107439,13224.7,50.2
r32f,2026-12-26,2552e04,3_place,48.2,0.0,14.0,,,100787,12960.9,49.6
r32f,2026-12-26,2552e04,6_final,9.1,0.0,2.3,443,0,108227,13912.7,52.0
r32b,2026-12-26,dee59cc,eco_final,27.1,0.0,5.1,,0,108911,13332.6,
f15,2026-12-26,3c3af63,6_final,13.1,0.0,7.5,,,108719,13914.7,52.0
f17,2026-12-26,a019e90,6_final,15.7,0.0,8.7,,,108643,13945.1,52.1
r33,2026-12-26,dfca316,3_place,62.6,0.0,18.9,,,97844,12663.7,48.8
r33,2026-12-26,dfca316,6_final,27.0,0.0,10.1,281,0,107439,13224.7,50.2
r33f,2026-12-26,dfca316,3_place,48.2,0.0,14.0,,,100787,12960.9,49.6
r33f,2026-12-26,dfca316,4_cts,-5.0,-6.2,3.3,,,104081,13624.3,51.2
r33f,2026-12-26,dfca316,6_final,15.7,0.0,8.7,459,0,108643,13945.1,52.1
r33b,2026-12-26,dfca316,eco_final,27.1,0.0,5.1,,0,108911,13332.6,
f18,2026-12-26,40038d1,6_final,26.4,0.0,8.2,,,108629,13936.3,52.0
f19,2026-12-26,e5a16e1,6_final,14.1,0.0,8.4,,,108713,13937.2,52.0
r36,2026-12-26,eb548fc,3_place,27.0,0.0,21.0,,,111565,13616.2,51.2
r36,2026-12-26,eb548fc,4_cts,-1.3,-1.3,6.0,,,118547,14136.0,52.5
r36,2026-12-26,eb548fc,6_final,14.2,0.0,10.9,876,0,122104,14245.4,52.8
r36f,2026-12-26,392cb5c,4_cts,14.3,0.0,-5.7,,,116539,14920.7,54.5
r36f,2026-12-26,392cb5c,6_final,-8.5,-8.5,4.4,1220,0,121269,15205.8,55.2
r36b,2026-12-26,eb548fc,eco_final,14.1,0.0,5.9,,0,123558,14352.0,
t37a,2026-12-27,2ebb0da,4_cts,-1.3,-1.3,6.0,,,118547,14136.0,52.5
t37b,2026-12-27,2ebb0da,4_cts,19.8,0.0,6.0,,,119073,14192.1,52.7
t37e,2026-12-27,0ccf989,4_cts,15.5,0.0,6.0,,,119068,14191.9,52.7
t37e,2026-12-27,0ccf989,5_route,32.3,0.0,8.0,831,0,122024,14467.0,53.4
t37e,2026-12-27,0ccf989,5_2_recover,18.0,0.0,7.0,,0,122227,14260.2,52.8
t37f,2026-12-27,0ccf989,4_cts,20.0,0.0,-5.8,,,116512,14886.5,54.4
t37f,2026-12-27,0ccf989,5_route,24.5,0.0,7.0,1248,0,,15164.8,55.1
t37g1,2026-12-27,0ccf989,3_place,34.3,0.0,14.4,,,111530,13827.2,51.8
t37g1,2026-12-27,0ccf989,5_route,22.1,0.0,7.7,,0,,15125.1,55.0
t37g2,2026-12-27,0ccf989,4_cts,-8.4,,-3.7,,,,14491.3,53.4
t37g2,2026-12-27,0ccf989,5_route,11.2,0.0,7.4,,0,,14931.8,54.5
t37g2,2026-12-27,0ccf989,5_2_recover,23.3,0.0,4.7,,0,,14938.9,54.6
t37g,2026-12-27,a751eb8,5_route,11.2,0.0,6.2,1411,0,124954,14859.7,54.4
r37,2026-12-27,a751eb8,4_cts,15.5,0.0,6.0,,,119068,14191.9,52.7
r37,2026-12-27,a751eb8,6_final,18.0,0.0,7.0,831,0,122333,14266.3,52.9
r37b,2026-12-27,a751eb8,eco_final,17.7,0.0,3.6,,0,123751,14370.6,53.1
r37f,2026-12-27,a751eb8,4_cts,-8.4,-8.4,-3.7,,,118858,14491.3,53.4
r37f,2026-12-27,a751eb8,6_final,17.5,0.0,5.6,1411,0,125007,14861.7,54.4
