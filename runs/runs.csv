run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
01_outline,2026-12-21,rtl 4 lanes (uncommitted),place,11.1,0,10.6,,,8624,58958
02_four_lanes,2026-12-21,rtl 38ebe7bbc362 (uncommitted),place,-4.5,-4.5,20.9,,,8621,58717
02_four_lanes,2026-12-21,rtl 38ebe7bbc362 (uncommitted),final,52.2,0,17.4,0,0,8764,59470
03_three_lanes,2026-12-21,adfbf78,place,51.9,0,10.7,,,7122,48282
03_three_lanes,2026-12-21,adfbf78,final,50.3,0,20.7,0,0,7271,49101
04_grid_corners,2026-12-21,7dda881 (uncommitted),place,64.6,0,-7.9,,,7111,48240
04_grid_corners,2026-12-21,7dda881 (uncommitted),cts,30.3,0,15.0,,,7393,50757
04_grid_corners,2026-12-21,7dda881 (uncommitted),final,68.9,0,9.4,0,0,7497,51841
04_grid_corners,2026-12-21,7dda881 (uncommitted),signoff,76.4,0,9.0,0,0,7407,48751
05_rtl_freeze,2026-12-21,2267ee3,place,61.4,0,-8.2,,,,48244
05_rtl_freeze,2026-12-21,2267ee3,final,39.6,0,7.3,0,0,,51739
05_rtl_freeze,2026-12-21,2267ee3,signoff,44.9,0,6.8,0,0,7379,48620
06_closure,2026-12-21,2a34eb6 (memory buffer one level up; repair to 0),final,54.7,0,12.0,,0,7411,51063
06_closure,2026-12-21,2a34eb6 (memory buffer one level up; repair to 50 ps),final,71.6,0,12.1,,0,7419,51155
06_closure,2026-12-21,2a34eb6,final,113.1,0,12.0,,0,7446,51425
06_closure,2026-12-21,1ff4677,final,110.7,0,12.6,0,0,7475,51610
06_closure,2026-12-21,8ab21b8,signoff,119.0,0,12.2,0,0,7385,48499
07_release,2026-12-21,0614789,signoff,119.0,0,12.2,0,0,7385,48499
08_speed_grade A,2026-12-21,24ee1d4 less SLVT round (uncommitted),route,37.7,0,14.2,,,7603,52713
08_speed_grade B,2026-12-21,24ee1d4 with SLVT at tree and route (uncommitted),route,47.2,0,14.4,,,7505,53353
08_speed_grade C,2026-12-21,24ee1d4 with SLVT swaps at tree and route (uncommitted),route,38.8,0,13.5,,,7571,52398
08_speed_grade D,2026-12-21,24ee1d4 with scan enable free (uncommitted),route,61.6,0,14.1,,,7603,52722
08_speed_grade E,2026-12-21,24ee1d4,final,47.4,0,13.1,,0,7603,52716
08_speed_grade E,2026-12-21,10f5c7e,signoff,111.0,0,12.5,0,0,7512,49605
09_release 800 MHz,2026-12-21,10f5c7e,signoff,119.0,0,12.2,0,0,7385,48499
09_release 1 GHz,2026-12-21,a2e027b,signoff,111.0,0,12.5,0,0,7512,49605
10_four_lanes west leg 100.008,2026-12-21,2d876e2 with WEST_LEG_WIDTH=100.008,place,29.8,0,-8.0,,,8647,58960
10_four_lanes west leg 108.000,2026-12-21,2d876e2 with WEST_LEG_WIDTH=108.000,place,62.3,0,-8.0,,,8636,58776
10_four_lanes,2026-12-21,2d876e2,place,24.4,0,-7.9,,,8642,59004
10_four_lanes,2026-12-21,2d876e2,final,90.2,0,10.7,0,0,8980,61916
10_four_lanes,2026-12-21,08c82fc,signoff,103.0,0,11.0,0,0,8875,58315
10_four_lanes release 800 MHz,2026-12-21,af120a3,signoff,119.0,0,12.2,0,0,7385,48499
10_four_lanes grade 1 GHz,2026-12-21,08c82fc,signoff,111.0,0,12.5,0,0,7512,49605
11_spares_eco1 release 800 MHz,2026-12-21,8ff4825,final,142.9,0,11.8,0,0,7496,51794
11_spares_eco1 release 800 MHz,2026-12-21,8ff4825,signoff,154.4,0,11.8,0,0,7405,48683
11_spares_eco1 grade 1 GHz,2026-12-21,8ff4825,final,44.6,0,12.5,0,0,7678,53716
11_spares_eco1 grade 1 GHz,2026-12-21,8ff4825,signoff,117.4,0,12.6,0,0,7587,50605
11_spares_eco1 four lanes,2026-12-21,8ff4825,final,114.2,0,9.2,0,0,9058,62508
11_spares_eco1 four lanes,2026-12-21,8ff4825,signoff,123.0,0,8.9,0,0,8953,58907
11_spares_eco1 eco1,2026-12-21,204b358,eco,142.9,0,10.2,0,0,7496,51794
11_spares_eco1 eco1,2026-12-21,204b358,signoff,154.4,0,10.0,0,0,7405,48683
12_power_recovery release gates by drive,2026-12-22,12627ad,final,125.4,0,13.6,0,0,,52268
12_power_recovery grade gates by drive,2026-12-22,12627ad,final,-23.6,-1425.8,11.7,0,0,,54820
12_power_recovery four lanes gates by drive,2026-12-22,12627ad,final,121.3,0,7.2,0,0,,63877
12_power_recovery release at most 64 bits,2026-12-22,12627ad with the cap (uncommitted),final,105.0,0,3.6,0,0,7620,52830
12_power_recovery release at most 128 bits,2026-12-22,12627ad with the cap (uncommitted),final,95.1,0,9.1,0,0,7571,52665
12_power_recovery release at most 256 bits,2026-12-22,12627ad with the cap (uncommitted),final,97.2,0,11.3,0,0,7650,53115
12_power_recovery release 800 MHz,2026-12-22,e351fa0,final,94.4,0,11.6,0,0,7557,52692
12_power_recovery release 800 MHz,2026-12-22,e351fa0,signoff,107.8,0,11.9,0,0,7466,49581
12_power_recovery grade 1 GHz,2026-12-22,794757e,final,12.1,0,6.8,0,0,7672,53214
12_power_recovery grade 1 GHz,2026-12-22,794757e,signoff,68.4,0,6.6,0,0,7582,50103
12_power_recovery four lanes,2026-12-22,794757e,final,115.3,0,11.0,0,0,9209,64284
12_power_recovery four lanes,2026-12-22,794757e,signoff,125.7,0,11.9,0,0,9104,60683
12_power_recovery four lanes setup repair 50 ps,2026-12-22,794757e variant (uncommitted),final,113.3,0,10.6,0,0,,64168
12_power_recovery four lanes power recovery all slack,2026-12-22,794757e variant (uncommitted),final,13.6,0,11.2,0,0,,64105
13_hold_recovery scan order after the tree on the 1.4 netlist,2026-12-22,4ee3014 variant (uncommitted),final,135.1,0,3.3,0,,,50574
13_hold_recovery banks without reset 128-bit gates,2026-12-22,79a64ae variant (uncommitted),final,122.7,0,14.7,0,,,47015
13_hold_recovery cfg_clk delay and memory leaves,2026-12-22,79a64ae variant (uncommitted),final,130.3,0,2.2,0,,,46982
13_hold_recovery leaves of 40 pins slew aim 55,2026-12-22,79a64ae variant (uncommitted),final,102.0,0,8.1,0,,,44818
13_hold_recovery 64-bit gates,2026-12-22,79a64ae variant (uncommitted),final,100.2,0,15.0,0,,,44523
13_hold_recovery gates driving their banks,2026-12-22,79a64ae variant (uncommitted),final,-1.1,-1.1,13.1,0,,,56897
13_hold_recovery grade before the scan_en exception,2026-12-22,679a6cd variant (uncommitted),final,-48.8,-3210.3,-29.1,0,,,48154
13_hold_recovery release,2026-12-22,1ea92ff,signoff,114.8,0,9.8,0,0,6796,41584
13_hold_recovery 1 GHz grade,2026-12-22,1ea92ff,signoff,108.6,0,9.0,0,0,7063,44074
13_hold_recovery four lanes,2026-12-22,1ea92ff,signoff,126.4,0,11.2,0,0,8360,51237
14_clock_structure release ICGx8DC,2026-12-22,6f7a72a,signoff,126.9,0,14.4,0,0,6941,41994
14_clock_structure 1 GHz grade ICGx8DC,2026-12-22,6f7a72a,signoff,99.8,0,10.1,0,0,7094,43154
14_clock_structure four lanes ICGx8DC,2026-12-22,6f7a72a,signoff,103.9,0,11.0,0,0,8376,50059
14_clock_structure release ICGx5 flow,2026-12-22,aaf53b7,final,101.8,0,12.0,0,,6957,44718
14_clock_structure 1 GHz grade ICGx5 flow,2026-12-22,aaf53b7,final,85.4,0,13.4,0,,7121,46202
14_clock_structure four lanes ICGx5 flow,2026-12-22,aaf53b7,final,116.2,0,12.8,0,,8431,53747
14_clock_structure release v1 held subtrees,2026-12-23,3dbc757 (uncommitted),final,111.1,0,9.6,0,,,44827
14_clock_structure release v2 own gate leaves,2026-12-23,3dbc757 (uncommitted),final,119.8,0,7.7,0,,6977,45695
14_clock_structure release v3 leaves sized,2026-12-23,3dbc757 (uncommitted),final,107.7,0,14.5,0,,6926,45324
14_clock_structure release v3b 36 ps aim,2026-12-23,3dbc757 (uncommitted),final,108.7,0,13.3,0,,6943,45313
14_clock_structure release v4 gates sized,2026-12-23,3dbc757 (uncommitted),final,112.4,0,9.5,0,,6923,45306
14_clock_structure release v4b 36 ps aim,2026-12-23,3dbc757 (uncommitted),final,109.3,0,5.7,0,,6945,45338
14_clock_structure release v5 BUFx2 padding,2026-12-23,3dbc757 (uncommitted),final,119.5,0,6.7,0,,6928,45455
14_clock_structure release v6 flow,2026-12-23,1a40069,final,100.1,0,9.1,0,,6914,45104
14_clock_structure 1 GHz grade v6 flow,2026-12-23,1a40069,final,85.4,0,14.0,0,,7048,46788
14_clock_structure four lanes v6 flow,2026-12-23,1a40069,final,99.0,0,13.7,0,,8363,54331
15_clock_balance release b1 balance to the median,2026-12-23,7bc2f67 (uncommitted),final,116.8,0,12.0,0,,,45278
15_clock_balance release b2 root fixed at the pin,2026-12-23,7bc2f67 (uncommitted),final,108.8,0,4.2,0,,,45282
15_clock_balance release b3 launchers delayed,2026-12-23,7bc2f67 (uncommitted),final,109.2,0,4.3,0,,,45297
15_clock_balance release s1 lane stage groups,2026-12-23,7bc2f67 (uncommitted),final,119.5,0,9.9,0,,,46417
15_clock_balance release b4 memory levels without pads,2026-12-23,7bc2f67 (uncommitted),final,116.8,0,,0,,,45829
15_clock_balance release b5 memories before the balance,2026-12-23,7bc2f67 (uncommitted),final,105.4,0,,0,,,45778
15_clock_balance release b6 memories at the tap driver,2026-12-23,7bc2f67 (uncommitted),final,119.2,0,12.0,0,,,46790
15_clock_balance release b7 flow,2026-12-23,576cae6,final,97.5,0,12.1,0,,6965,45261
15_clock_balance 1 GHz grade b7 flow,2026-12-23,576cae6,final,93.9,0,14.4,0,,7092,46662
15_clock_balance four lanes b7 flow,2026-12-23,576cae6,final,108.2,0,13.2,0,,8451,54626
15_clock_balance release p1 leaves kept,2026-12-23,3571229,final,112.9,0,14.4,0,,,45207
15_clock_balance 1 GHz grade p1 leaves kept,2026-12-23,3571229,final,104.9,0,11.9,0,,,47200
15_clock_balance four lanes p1 leaves kept,2026-12-23,3571229,final,101.3,0,11.4,0,,,54565
15_clock_balance 1 GHz grade p1 SLVT aim 40 ps,2026-12-23,3571229 (setting on the command line),final,78.0,0,8.1,0,,,47205
15_clock_balance release 1.7,2026-12-23,36912c1,signoff,127.2,0,14.1,0,0,6818,42096
15_clock_balance 1 GHz grade 1.7,2026-12-23,36912c1,signoff,101.3,0,12.3,0,0,6991,44089
15_clock_balance four lanes 1.7,2026-12-23,36912c1,signoff,108.5,0,12.4,0,0,8290,50964
16_rtl_repair 1 GHz grade first sign-off,2026-12-23,974f69f,signoff,87.6,0,-16.7,0,0,,
16_rtl_repair 1 GHz grade e1 repairer ECO,2026-12-23,974f69f (eco.tcl uncommitted),eco,71.2,0,18.1,,,,47431
16_rtl_repair 1 GHz grade e2 port ECO,2026-12-23,a51a519,eco,48.9,0,14.5,,,,46434
16_rtl_repair release 1.8,2026-12-24,7e89c41,signoff,122.6,0,6.5,0,0,6865,42483
16_rtl_repair 1 GHz grade 1.8,2026-12-24,7e89c41,signoff,87.6,0,13.2,0,0,6921,43323
16_rtl_repair four lanes 1.8,2026-12-24,7e89c41,signoff,125.1,0,7.5,0,0,8340,51702
