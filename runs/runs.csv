run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place_first_rtl,6a0a754,place,0.058,0.000,-0.007,0.099,,17170,
place_flops_lvt,dd778b2,place,0.056,0.000,-0.008,0.100,,17156,14671
early_sdc,6a0a754,early,,,,,,,
place_flops_sized,1152200,place,0.078,0.000,-0.007,0.100,,17172,14949
floorplan_52,e3753d1,place,0.080,0.000,-0.007,0.099,,17151,14710
cts_macro_clocks,85945db,cts,0.057,0.000,0.015,,,17315,16315
cts_scan_by_leaf,85945db,cts,0.005,0.000,0.015,,,17402,
route_macro_pins,85945db,route,0.044,0.000,0.015,0,0,,
route_adjustments,85945db,groute,0.057,0.000,0.006,0,,,
route_bucket_channels,53410f3,groute,0.044,0.000,0.010,0,0,,
signoff_route,53410f3,final,0.058,0.000,0.011,0,0,17372,16985
eco_first,53410f3,eco,0.058,0.000,0.012,,0,,
ir_wide_m5,65249cc,final,0.025,0.000,0.010,1,0,,
ir_two_band_straps,65249cc,final,0.038,0.000,0.012,0,,,
ir_wide_m6,65249cc,final,0.051,0.000,0.012,0,,,
ir_feed_rows,65249cc,final,0.043,0.000,0.009,0,0,,
signoff_full2,51d164c,signoff,0.043,0.000,0.009,0,0,17320,17885
signoff_full3,7f5dda1,signoff,0.049,0.000,0.012,0,0,17291,17471
release_1_0,adc0ff8,signoff,0.049,0.000,0.012,0,0,17291,17471
release_1_1,1e73ba2,signoff,0.048,0.000,0.012,0,0,17292,17487
release_2_0,60397e0,signoff,0.021,0.000,0.013,0,0,17340,17820
release_2_1,6d110b3,signoff,0.026,0.000,0.012,0,0,17569,18202
compact_outline_a,9a35640,signoff,0.077,0.000,0.010,0,0,17357,18242
compact_outline_b,9a35640,final,0.054,0.000,0.013,1,0,,
compact_outline_c,9a35640,final,0.024,0.000,0.014,3,1,,
compact_outline_b_36um,9a35640,signoff,0.047,0.000,0.013,0,0,17366,18187
compact_outline_b_34um,1afdb13,signoff,0.041,0.000,0.013,0,0,17367,18220
release_3_0,a6d8457,signoff,0.041,0.000,0.013,0,0,17367,18220
release_3_1_first,28e8a35,signoff,0.041,0.000,0.013,0,0,17367,18220
release_3_1,435800f,signoff,0.041,0.000,0.013,0,0,17367,18220
release_3_2,79e7feb,signoff,0.041,0.000,0.013,0,0,17367,18220
release_4_0_1066_first,30703ac,signoff,0.057,0.000,0.012,0,0,17554,18186
release_4_0_1066,5e07cf8,signoff,0.060,0.000,0.012,0,0,17549,18129
release_4_0_1200,5e07cf8,signoff,0.023,0.000,0.0095,0,0,17573,18278
release_4_0_compact,5e07cf8,signoff,0.038,0.000,0.013,0,0,17501,18047
