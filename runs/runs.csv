run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,groute_edges_over_adjusted,router_violations,signoff_drc_markers,cells_and_macros_um2
01_my_seed1,place,35.7,0,-14.5,,,,41415
01_my_seed1,place_groute,-44.3,-629,-14.4,1123,,,41415
01_my_seed2,place,46.4,0,-14.8,,,,41347
01_my_seed2,place_groute,-112.7,-232,-14.8,1080,,,41347
01_r0_seed1,place,38.3,0,-14.8,,,,41525
01_r0_seed1,place_groute,-9.7,-10,-14.7,3175,,,41525
01_r0_seed2,place,30.0,0,-14.9,,,,41860
01_r0_seed2,place_groute,-163.1,-17552,-14.7,6823,,,41860
02_first_layout,place,42.7,0,-14.1,,,,41427
02_first_layout,place_groute,-80.9,-113,-13.7,1313,,,41427
02_first_layout,cts,6.7,0,14.2,,,,42665
02_first_layout,groute,10.0,0,14.9,1087,,,43036
02_first_layout,final,21.3,0,11.1,1087,0,,43036
03_first_signoff,signoff,-29.0,-1031,,1087,0,,43036
04_second_signoff,place,59.5,0,-14.0,,,,41941
04_second_signoff,cts,4.0,0,14.5,,,,43153
04_second_signoff,groute,7.5,0,15.0,1781,,,43671
04_second_signoff,final,42.7,0,5.7,1781,0,,43671
04_second_signoff,signoff,50.2,0,5.0,1781,0,328,43671
07_grid_and_slew_fixes,place,58.7,0,-14.1,,,,41862
07_grid_and_slew_fixes,cts,6.4,0,13.8,,,,42924
07_grid_and_slew_fixes,groute,-68.8,-68.8,11.7,1873,,,43666
07_grid_and_slew_fixes,final,35.0,0,6.3,1873,0,,43666
07_grid_and_slew_fixes,signoff_slack,42.5,0,5.2,1873,0,,43666
08_case_ports,final,35.0,0,6.3,1873,0,,43666
08_case_ports,signoff_slack,42.5,0,5.2,1873,0,,43666
09_scan_enable_lifted,groute,-62.5,-62.5,-1.1,2011,,,43666
09_scan_enable_lifted,final,37.8,0,2.7,2011,0,,43666
09_scan_enable_lifted,signoff_slack,46.1,0,2.6,2011,0,,43666
10_frozen_rtl_signoff,place,56.6,0,-14.4,,,,41469
10_frozen_rtl_signoff,cts,11.5,0,15.0,,,,43188
10_frozen_rtl_signoff,groute,58.7,0,15.0,1484,,,43993
10_frozen_rtl_signoff,final,60.0,0,4.6,1484,0,,43993
10_frozen_rtl_signoff,signoff,59.6,0,2.0,1484,0,310,43993
13_signed_edge_lane,place,64.2,0,-14.1,,,,42399
13_signed_edge_lane,place_groute,-48.5,-138,-13.7,1163,,,42399
13_signed_edge_lane,cts,9.0,0,15.0,,,,43592
13_signed_edge_lane,groute,58.2,0,15.0,1362,,,44463
13_signed_edge_lane,final,47.0,0,13.3,1362,0,,44463
13_signed_edge_lane,signoff,58.6,0,12.3,1362,0,302,44463
14_release_1_1,final,47.0,0,13.3,1362,0,,44463
14_release_1_1,signoff,58.6,0,12.3,1362,0,0,44463
15_power_recovery,place,16.8,0,-12.5,,,,42028
15_power_recovery,cts,22.7,0,5.1,,,,42961
15_power_recovery,groute,1.1,0,5.4,835,,,43185
15_power_recovery,eco,10.5,0,6.1,835,0,,43209
15_power_recovery,final,10.2,0,6.3,835,0,,43209
15_power_recovery,signoff,16.5,0,6.5,835,0,0,43209
16_clock_gating,place,19.0,0,-14.8,,,,41895
16_clock_gating,cts,30.6,0,5.1,,,,42908
16_clock_gating,groute,-1.3,-1,5.0,1356,,,43171
16_clock_gating,eco,11.8,0,7.1,1356,0,,43214
16_clock_gating,final,11.6,0,7.1,1356,0,,43214
16_clock_gating,signoff,20.5,0,6.7,1356,0,0,43214
17_spare_cells,place,9.0,0,-14.8,,,,42204
17_spare_cells,cts,9.9,0,5.3,,,,43136
17_spare_cells,groute,0.1,0,5.5,1413,,,43274
17_spare_cells,eco,11.6,0,8.2,1413,0,,43320
17_spare_cells,final,11.4,0,8.2,1413,0,,43320
17_spare_cells,signoff,15.3,0,8.2,1413,0,0,43320
19_compact,place,47.4,0,-14.8,,,,42155
19_compact,cts,11.6,0,5.4,,,,42912
19_compact,groute,-47.4,-3896,5.8,2430,,,43214
19_compact,eco,5.9,0,6.4,2430,0,,43248
19_compact,final,5.8,0,6.5,2430,0,,43248
19_compact,signoff,12.9,0,6.2,2430,0,0,43248
20_register_port,place,7.6,0,-14.7,,,,42318
20_register_port,cts,15.5,0,5.4,,,,43126
20_register_port,groute,-28.2,-1030,8.1,835,,,43267
20_register_port,eco,9.8,0,8.1,835,0,,43285
20_register_port,final,9.6,0,8.1,835,0,,43285
20_register_port,signoff,18.5,0,8.0,835,0,0,43285
20_register_port_compact,eco_metal,5.8,0,6.4,,0,,43248
20_register_port_compact,signoff,12.9,0,6.1,,0,0,43248
