run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct
place_first,tss_partition,3_global_place,-0.020,-0.037,0.012,,,2796.9,15697,53.9
place_first,tss_partition,4_detail_place,0.063,0.000,0.020,0,,2806.8,15808,54.1
place_first,riesa_tss,3_global_place,-0.174,-1.933,0.020,,,1200.8,11034,52.4
place_first,riesa_tss,4_detail_place,0.073,0.000,0.020,0,,1202.4,11039,52.5
place_partition_bands,tss_partition,3_global_place,0.045,0.000,0.015,,,2792.9,15675,53.8
place_partition_bands,tss_partition,4_detail_place,0.045,0.000,0.015,0,,2793.4,15682,53.8
place_partition_bands,riesa_tss,3_global_place,-0.353,-2.976,0.020,,,1205.8,11088,52.7
place_partition_bands,riesa_tss,4_detail_place,-0.014,-0.014,0.020,0,,1202.9,11055,52.5
place_top_rows_first,riesa_tss,3_global_place,-0.068,-1.223,0.019,,,1374.6,12154,51.8
place_top_rows_first,riesa_tss,4_detail_place,0.080,0.000,0.020,0,,1365.2,12023,51.4
place_top_rows_east_band,riesa_tss,3_global_place,0.028,0.000,0.019,,,1315.6,10819,57.0
place_top_rows_east_band,riesa_tss,4_detail_place,0.076,0.000,0.020,0,,1303.2,10643,56.4
place_top_chain_bands,riesa_tss,3_global_place,0.073,0.000,0.019,,,1324.9,10833,54.4
place_top_chain_bands,riesa_tss,4_detail_place,0.077,0.000,0.019,0,,1343.9,10864,55.2
place_top_east_fence,riesa_tss,3_global_place,-0.042,-0.070,0.022,,,1422.6,12729,57.6
place_top_east_fence,riesa_tss,4_detail_place,0.070,0.000,0.022,1,,1470.7,13050,59.5
place_final,tss_partition,3_global_place,0.034,0.000,0.012,,,2784.3,15506,53.6
place_final,tss_partition,4_detail_place,0.066,0.000,0.015,0,,2800.1,15593,53.9
place_top_rows_final,riesa_tss,3_global_place,-0.065,-0.209,0.019,,,1310.7,10753,53.8
place_top_rows_final,riesa_tss,4_detail_place,0.104,0.000,0.020,0,,1305.0,10654,53.6
place_final,riesa_tss,3_global_place,0.001,0.000,0.019,,,1325.8,10850,54.9
place_final,riesa_tss,4_detail_place,0.072,0.000,0.019,0,,1322.4,10701,54.8
cts_sram_leaf,tss_partition,5_cts,-0.313,-1.102,0.008,,,3124.9,18498,59.0
cts_sram_buffer,tss_partition,5_cts,-0.313,-1.103,0.008,,,3085.6,18014,58.3
cts_sram_advance,tss_partition,5_cts,-0.313,-1.103,0.008,,,3031.7,17362,57.2
cts_hold_cells,tss_partition,5_cts,-0.313,-1.103,0.008,,,2995.5,17045,56.6
cts_hold_cells,tss_partition,6_1_global_route,-0.303,-1.075,0.009,0,,3039.0,17774,57.4
route_gr_margin,tss_partition,5_cts,-0.312,-1.102,0.007,,,2990.5,16829,56.5
route_gr_margin,tss_partition,6_1_global_route,-0.308,-1.091,0.009,0,,3034.8,17486,57.3
route_gr_margin,tss_partition,6_route,-0.289,-1.038,0.010,0,0,3034.8,17486,57.3
cts_top_bufx4,riesa_tss,5_cts,-0.036,-0.118,0.004,,,1476.2,12122,60.1
cts_top_balanced,riesa_tss,5_cts,-0.002,-0.002,0.008,,,1459.6,11906,59.5
cts_top_balanced,riesa_tss,6_1_global_route,-0.019,-0.042,0.010,0,,1558.9,13555,63.5
cts_top_reread,riesa_tss,5_cts,0.017,0.000,0.007,,,1435.7,11789,58.5
cts_top_reread,riesa_tss,6_1_global_route,-0.002,-0.002,0.010,0,,1539.3,13364,62.7
cts_top_lag,riesa_tss,5_cts,0.011,0.000,0.004,,,1448.5,11971,59.0
cts_top_lag,riesa_tss,6_1_global_route,0.002,0.000,0.006,0,,1571.0,13867,64.0
cts_top_lag,riesa_tss,6_route,0.004,0.000,-0.005,0,0,1571.0,13867,64.0
route_reset_gating,tss_partition,4_detail_place,0.064,0.000,0.015,0,,2882.3,16405,53.9
route_reset_gating,tss_partition,5_cts,-0.312,-1.113,0.001,,,3007.8,17042,56.2
route_reset_gating,tss_partition,6_1_global_route,-0.309,-1.091,0.008,0,,3027.6,17359,56.6
route_reset_gating,tss_partition,6_route,-0.288,-1.025,0.003,0,0,3027.6,17359,56.6
route_reset_gating,tss_partition,8_eco,-0.288,-1.025,0.003,0,0,3027.6,17359,56.6
route_reset_gating,tss_partition,7_finish,-0.288,-1.025,0.003,0,0,3027.6,17359,56.6
route_reset_gating,riesa_tss,4_detail_place,0.102,0.000,0.020,0,,1327.1,10656,54.1
route_reset_gating,riesa_tss,5_cts,0.012,0.000,0.001,,,1439.1,11755,58.6
route_reset_gating,riesa_tss,6_1_global_route,0.008,0.000,0.003,0,,1509.5,12803,61.5
route_reset_gating,riesa_tss,6_route,0.028,0.000,-0.003,0,0,1509.5,12803,61.5
route_reset_gating,riesa_tss,8_eco,0.022,0.000,0.003,0,0,1509.6,12812,61.5
route_reset_gating,riesa_tss,7_finish,0.022,0.000,0.003,0,0,1509.6,12812,61.5
route_final,tss_partition,4_detail_place,0.076,0.000,0.015,0,,2878.4,16243,53.5
route_final,tss_partition,5_cts,0.051,0.000,0.000,,,3015.8,16918,56.0
route_final,tss_partition,6_1_global_route,0.051,0.000,0.005,0,,3029.1,17143,56.3
route_final,tss_partition,6_route,0.056,0.000,0.005,0,0,3029.1,17143,56.3
route_final,tss_partition,8_eco,0.056,0.000,0.005,0,0,3029.1,17143,56.3
route_final,tss_partition,7_finish,0.056,0.000,0.005,0,0,3029.1,17143,56.3
route_final,riesa_tss,4_detail_place,0.090,0.000,0.020,0,,1318.5,10730,53.8
route_final,riesa_tss,5_cts,0.047,0.000,0.000,,,1431.3,11726,58.4
route_final,riesa_tss,6_1_global_route,0.035,0.000,0.003,0,,1531.3,12881,62.5
route_final,riesa_tss,6_route,0.043,0.000,-0.004,0,0,1531.3,12881,62.5
route_final,riesa_tss,8_eco,0.028,0.000,0.003,0,0,1533.2,12930,62.5
route_final,riesa_tss,7_finish,0.028,0.000,0.003,0,0,1533.2,12930,62.5
signoff_full,tss_partition,signoff,0.059,0.000,0.003,0,0,2987.6,17359,53.9
signoff_full,riesa_tss,signoff,0.032,0.000,0.002,0,0,1483.5,12930,62.5
route_closure,tss_partition,8_eco,0.048,0.000,0.006,0,0,3033.5,16959,56.4
route_closure,riesa_tss,8_eco,0.029,0.000,0.003,0,0,1519.9,12655,62.0
signoff_partition_b,tss_partition,signoff,0.050,0.000,0.005,0,0,2992.0,16959,56.4
signoff_top_a,riesa_tss,signoff,0.038,0.000,0.001,0,0,1489.9,12753,62.8
release_1_0,tss_partition,4_detail_place,0.063,0.000,0.017,0,,2888.6,16127,53.7
release_1_0,tss_partition,8_eco,0.048,0.000,0.006,0,0,3033.5,16959,56.4
release_1_0,riesa_tss,4_detail_place,0.082,0.000,0.020,0,,1319.9,10677,53.9
release_1_0,riesa_tss,8_eco,0.029,0.000,0.003,0,0,1519.9,12655,62.0
release_1_0,tss_partition,signoff,0.050,0.000,0.005,0,0,2992.0,16959,56.4
release_1_0,riesa_tss,signoff,0.033,0.000,0.000,0,0,1470.3,12655,62.0
grade_first,tss_partition_1ghz,4_detail_place,0.049,0.000,0.016,0,,2921.7,16458,54.3
grade_first,tss_partition_1ghz,8_eco,0.005,0.000,0.002,0,,3076.2,17461,57.1
grade_first,riesa_tss_1ghz,6_1_global_route,-0.015,-0.075,-0.011,0,,1487.6,12397,60.7
grade_first,riesa_tss_1ghz,8_eco,0.016,0.000,-0.003,0,,1519.5,12669,63.2
grade_ir,riesa_tss_1ghz,8_eco,0.022,0.000,0.003,0,,1427.7,11588,59.4
release_1_1,tss_partition,8_eco,0.048,0.000,0.006,0,,3033.5,16959,56.4
release_1_1,riesa_tss,8_eco,0.029,0.000,0.003,0,0,1519.9,12655,62.0
release_1_1,tss_partition_1ghz,8_eco,0.011,0.000,0.002,0,,3075.8,17486,57.1
release_1_1,riesa_tss_1ghz,6_1_global_route,-0.018,-0.027,0.004,0,,1453.2,11682,60.4
release_1_1,riesa_tss_1ghz,8_eco,0.017,0.000,0.002,0,0,1453.6,11691,60.5
release_1_1,tss_partition,signoff,0.050,0.000,0.005,0,0,2992.0,16959,56.4
release_1_1,riesa_tss,signoff,0.033,0.000,0.000,0,0,1470.3,12655,62.0
release_1_1,tss_partition_1ghz,signoff,0.013,0.000,0.001,0,0,3034.3,17486,57.1
release_1_1,riesa_tss_1ghz,signoff,0.022,0.000,0.003,0,0,1404.4,11691,60.5
release_1_2_first,riesa_tss,8_eco,0.020,0.000,0.005,0,0,1489.4,12513,60.8
release_1_2,tss_partition,6_1_global_route,0.010,0.000,0.005,0,,3036.7,16996,56.4
release_1_2,tss_partition,8_eco,0.013,0.000,0.005,0,,3036.7,16996,56.4
release_1_2,riesa_tss,6_1_global_route,0.025,0.000,0.004,0,,1482.6,12468,60.5
release_1_2,riesa_tss,8_eco,0.018,0.000,0.001,0,0,1482.4,12478,60.5
release_1_2,tss_partition_1ghz,6_1_global_route,0.011,0.000,0.001,0,,3075.8,17486,57.1
release_1_2,tss_partition_1ghz,8_eco,0.014,0.000,0.002,0,,3075.8,17486,57.1
release_1_2,riesa_tss_1ghz,6_1_global_route,-0.016,-0.028,0.004,0,,1462.2,11840,60.8
release_1_2,riesa_tss_1ghz,8_eco,0.010,0.000,0.006,0,0,1462.5,11841,60.8
release_1_2,tss_partition,signoff,0.013,0.000,0.005,0,0,2995.2,16996,56.4
release_1_2,riesa_tss,signoff,0.067,0.000,0.002,0,0,1432.8,12478,60.5
release_1_2,tss_partition_1ghz,signoff,0.013,0.000,0.001,0,0,3034.3,17486,57.1
release_1_2,riesa_tss_1ghz,signoff,0.010,0.000,0.004,0,0,1413.2,11841,60.8
spares_first,tss_partition,4_detail_place,0.068,0.000,0.016,0,,2900.6,16264,53.9
spares_first,tss_partition,8_eco,0.015,0.000,0.008,0,0,3061.0,17262,56.9
spares_first,riesa_tss,4_detail_place,0.103,0.000,0.020,0,,1336.1,10839,54.7
spares_first,riesa_tss,6_1_global_route,0.026,0.000,-0.009,0,,1521.4,12779,62.3
spares_first,tss_partition_1ghz,4_detail_place,0.039,0.000,0.016,0,,2924.5,16445,54.3
spares_first,tss_partition_1ghz,8_eco,0.010,0.000,-0.002,0,0,3083.0,17661,57.3
spares_first,riesa_tss_1ghz,4_detail_place,-0.029,-1.783,0.020,0,,1347.7,10790,54.8
spares_first,riesa_tss_1ghz,6_1_global_route,-0.036,-2.336,0.001,0,,1556.5,12837,63.3
spares_first,tss_partition,signoff,0.016,0.000,0.008,,,3019.5,17262,56.9
spares_first,tss_partition_1ghz,signoff,0.011,0.000,0.000,,,3041.6,17661,57.3
spares_top,riesa_tss,4_detail_place,0.093,0.000,0.020,0,,1325.7,10786,54.1
spares_top,riesa_tss,8_eco,0.026,0.000,0.004,0,0,1523.0,12695,62.1
spares_top,riesa_tss_1ghz,4_detail_place,0.030,0.000,0.020,0,,1325.7,10805,54.5
spares_top,riesa_tss_1ghz,8_eco,0.013,0.000,0.001,0,0,1466.1,12040,60.2
leakage_first,tss_partition,9_recovery,0.013,0.000,0.005,,,3036.7,16996,56.4
leakage_first,riesa_tss,9_recovery,0.018,0.000,0.001,,,1482.4,12478,60.5
leakage_first,tss_partition_1ghz,9_recovery,0.010,0.000,0.002,,,3075.8,17486,57.1
leakage_first,riesa_tss_1ghz,9_recovery,0.010,0.000,0.005,,,1462.5,11841,60.8
leakage_first,tss_partition,signoff,0.013,0.000,0.005,,,,,
leakage_first,riesa_tss,signoff,0.023,0.000,0.002,,,,,
leakage_first,tss_partition_1ghz,signoff,0.010,0.000,0.001,,,,,
leakage_first,riesa_tss_1ghz,signoff,0.010,0.000,0.004,,,,,
ready_lag_1,riesa_tss,8_eco,0.030,0.000,0.004,,,1517.3,12735,61.9
ready_lag_m0,tss_partition,8_eco,0.036,0.000,0.006,,,3047.5,16927,56.6
ready_lag_m0,riesa_tss,8_eco,0.048,0.000,0.004,,,1518.9,12588,62.0
ready_lag_1ghz,riesa_tss_1ghz,8_eco,0.014,0.000,0.004,,,1434.7,11593,59.7
integration_1,tss_partition,8_eco,0.031,0.000,0.004,,,3046.9,17021,56.6
integration_1,tss_partition_1ghz,8_eco,0.011,0.000,-0.003,,,3096.8,17759,57.5
integration_1,riesa_tss_1ghz,8_eco,-0.007,-0.007,-0.006,,,1494.3,12112,60.7
integration_2,tss_partition,9_recovery,0.007,0.000,0.000,,,3033.9,16875,56.4
integration_2,riesa_tss,9_recovery,0.019,0.000,0.001,,,1493.6,12429,61.1
integration_2,tss_partition_1ghz,9_recovery,0.005,0.000,0.000,,,3071.4,17313,57.1
integration_2,riesa_tss_1ghz,9_recovery,0.004,0.000,-0.002,,,1494.8,12287,60.8
integration_3,riesa_tss,9_recovery,0.049,0.000,0.001,,,1499.4,12527,61.4
integration_4,tss_partition,9_recovery,0.007,0.000,0.002,,,3034.2,16880,56.4
integration_4,riesa_tss,9_recovery,0.042,0.000,0.002,,,1486.3,12368,60.8
integration_4,tss_partition_1ghz,9_recovery,0.005,0.000,0.002,,,3072.3,17328,57.1
integration_4,riesa_tss_1ghz,9_recovery,0.003,0.000,0.002,,,1499.5,12467,61.0
release_1_3,tss_partition,signoff,0.018,0.000,0.002,0,0,3034.2,16880,56.4
release_1_3,riesa_tss,signoff,0.054,0.000,0.002,0,0,1486.3,12368,60.8
release_1_3,tss_partition_1ghz,signoff,0.006,0.000,0.002,0,0,3072.3,17328,57.1
release_1_3,riesa_tss_1ghz,signoff,0.003,0.000,0.002,0,0,1499.5,12467,61.0
release_1_4,tss_partition,signoff,0.018,0.000,0.002,0,0,3034.2,16880,56.4
release_1_4,riesa_tss,signoff,0.054,0.000,0.002,0,0,1486.3,12368,60.8
release_1_4,tss_partition_1ghz,signoff,0.006,0.000,0.002,0,0,3072.3,17328,57.1
release_1_4,riesa_tss_1ghz,signoff,0.003,0.000,0.002,0,0,1499.5,12467,61.0
release_1_4,tss_partition_eco1,signoff,0.018,0.000,0.002,0,0,3034.2,16880,56.4
release_1_4,riesa_tss_eco1,signoff,0.054,0.000,0.002,0,0,1486.3,12368,60.8
release_1_4,tss_partition_1ghz_eco1,signoff,0.006,0.000,0.002,0,0,3072.3,17328,57.1
release_1_4,riesa_tss_1ghz_eco1,signoff,0.002,0.000,0.002,0,0,1499.5,12467,61.0
release_1_5,tss_partition,signoff,0.018,0.000,0.002,0,0,3034.2,16880,56.4
release_1_5,riesa_tss,signoff,0.054,0.000,0.002,0,0,1486.3,12368,60.8
release_1_5,tss_partition_1ghz,signoff,0.006,0.000,0.002,0,0,3072.3,17328,57.1
release_1_5,riesa_tss_1ghz,signoff,0.003,0.000,0.002,0,0,1499.5,12467,61.0
release_1_5,tss_partition_eco1,signoff,0.018,0.000,0.002,0,0,3034.2,16880,56.4
release_1_5,riesa_tss_eco1,signoff,0.054,0.000,0.002,0,0,1486.3,12368,60.8
release_1_5,tss_partition_1ghz_eco1,signoff,0.006,0.000,0.002,0,0,3072.3,17328,57.1
release_1_5,riesa_tss_1ghz_eco1,signoff,0.002,0.000,0.002,0,0,1499.5,12467,61.0
release_1_5,tss_partition_compact,3_global_place,0.073,0.000,0.016,,,2892.0,16044,66.3
release_1_5,tss_partition_compact,4_detail_place,0.082,0.000,0.015,0,,2894.3,15936,66.3
release_1_5,tss_partition_compact,5_cts_tree,0.033,0.000,-0.042,,,3005.7,16309,68.9
release_1_5,tss_partition_compact,5_cts,0.051,0.000,0.001,,,3044.1,16795,69.8
release_1_5,tss_partition_compact,6_1_global_route,0.020,0.000,0.002,0,,3053.1,16879,70.0
release_1_5,tss_partition_compact,6_route,0.021,0.000,0.001,0,0,3053.1,16879,70.0
release_1_5,tss_partition_compact,8_eco,0.021,0.000,0.002,0,0,3053.5,16886,70.0
release_1_5,tss_partition_compact,9_recovery,0.017,0.000,0.002,,,3053.5,16886,70.0
release_1_5,tss_partition_compact,7_finish,0.017,0.000,0.002,,,3053.5,16886,70.0
release_1_5,riesa_tss_compact,3_global_place,0.080,0.000,0.019,,,1327.9,10793,66.7
release_1_5,riesa_tss_compact,4_detail_place,0.094,0.000,0.019,0,,1325.5,10689,66.6
release_1_5,riesa_tss_compact,5_cts_tree,0.009,0.000,-0.059,,,1369.1,10891,68.8
release_1_5,riesa_tss_compact,5_cts,0.046,0.000,-0.059,,,1369.9,10922,68.8
release_1_5,riesa_tss_compact,6_1_global_route,0.016,0.000,0.003,0,,1456.6,12079,73.2
release_1_5,riesa_tss_compact,6_route,0.063,0.000,-0.007,0,0,1456.6,12079,73.2
release_1_5,riesa_tss_compact,8_eco,0.063,0.000,0.003,0,0,1457.9,12101,73.2
release_1_5,riesa_tss_compact,9_recovery,0.017,0.000,0.003,,,1457.9,12101,73.2
release_1_5,riesa_tss_compact,7_finish,0.017,0.000,0.003,,,1457.9,12101,73.2
release_1_5,tss_partition_compact,signoff,0.018,0.000,0.002,0,0,3053.5,16886,70.0
release_1_5,riesa_tss_compact,signoff,0.017,0.000,0.003,0,0,1457.9,12101,73.2
