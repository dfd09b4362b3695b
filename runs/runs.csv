run,stage,WNS,TNS,hold,overflow,DRC count,area
01_my_seed1,place,35.7,0,-14.5,,,41415
01_my_seed1,place_groute,-44.3,-629,-14.4,1123,,41415
01_my_seed2,place,46.4,0,-14.8,,,41347
01_my_seed2,place_groute,-112.7,-232,-14.8,1080,,41347
01_r0_seed1,place,38.3,0,-14.8,,,41525
01_r0_seed1,place_groute,-9.7,-10,-14.7,3175,,41525
01_r0_seed2,place,30.0,0,-14.9,,,41860
01_r0_seed2,place_groute,-163.1,-17552,-14.7,6823,,41860
02_first_layout,place,42.7,0,-14.1,,,41427
02_first_layout,place_groute,-80.9,-113,-13.7,1313,,41427
02_first_layout,cts,6.7,0,14.2,,,42665
02_first_layout,groute,10.0,0,14.9,1087,,43036
02_first_layout,final,21.3,0,11.1,,0,43036
03_first_signoff,signoff,-29.0,-1031,,,,
04_second_signoff,signoff,50.2,0,5.0,,0,
07_grid_and_slew_fixes,final,42.5,0,5.2,,0,
08_case_ports,signoff_slack,42.5,0,5.2,,,
09_scan_enable_lifted,signoff_slack,46.1,0,2.6,,,
10_frozen_rtl_signoff,signoff,59.6,0,2.0,,0,20809
