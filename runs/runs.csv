run,level,design,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct
tile-place-01,fmb_tile,EXP_PES 16,3_3_place,-9.6,-119.6,-0.3,,,3873.1,62.1,1.63
tile-place-02,fmb_tile,EXP_PES 13,3_3_place,-3.1,-4.8,-0.2,0,,3163.6,60.1,0.01
tile-place-03,fmb_tile,EXP_PES 13,3_3_place,15.3,0.0,-0.3,0,,3417.8,59.8,0.25
top-place-01,fmb_top,EXP_PES 13,3_3_place,-32.9,-65.8,-4.0,0,,3206.9,55.2,0.00
top-place-02,fmb_top,EXP_PES 13,3_3_place,6.0,0.0,-4.0,0,,3207.0,55.2,0.04
top-place-03,fmb_top,EXP_PES 13,3_3_place,-44.2,-87.6,-9.0,0,,3166.0,55.0,0.41
top-place-04,fmb_top,EXP_PES 13,3_3_place,28.1,0.0,-0.7,0,,3201.1,55.9,0.31
tile-route-01,fmb_tile,EXP_PES 13,4_1_cts,12.8,0.0,8.9,,,3658.7,64.0,0.42
tile-route-01,fmb_tile,EXP_PES 13,5_1_grt,3.4,0.0,8.3,0,,3665.3,64.1,0.74
tile-route-01,fmb_tile,EXP_PES 13,6_final,31.5,0.0,6.5,0,0,3665.3,64.1,0.74
tile-signoff-01,fmb_tile,EXP_PES 13,signoff,31.5,0.0,6.5,0,0,3665.3,64.7,0.74
tile-eco-01,fmb_tile,EXP_PES 13,6_final,39.5,0.0,9.2,0,0,3669.5,64.2,0.74
tile-eco-01,fmb_tile,EXP_PES 13,signoff,39.5,0.0,9.2,0,0,3669.5,64.8,0.74
top-place-05,fmb_top,EXP_PES 13,3_3_place,21.3,0.0,-0.7,0,,3222.6,55.9,0.54
top-cts-01,fmb_top,EXP_PES 13,4_1_cts,3.5,0.0,7.1,,,,,
top-route-01,fmb_top,EXP_PES 13,5_1_grt,-22.7,,-13.8,0,,,,
top-route-01,fmb_top,EXP_PES 13,6_final,-12.6,-123.2,-8.2,0,0,3697.6,84.0,2.48
top-signoff-01,fmb_top,EXP_PES 13,signoff,-12.6,-123.2,-8.2,0,6644,3697.6,84.0,2.48
top-eco-01,fmb_top,EXP_PES 13,6_final,-44.6,-44.6,-21.9,0,0,,83.9,2.52
top-eco-02,fmb_top,EXP_PES 13,6_final,-45.6,-1280.8,6.7,0,0,,83.9,2.52
top-swap-01,fmb_top,EXP_PES 13,6_final,8.8,0.0,6.6,0,0,,83.9,4.65
top-signoff-02,fmb_top,EXP_PES 13,signoff,8.8,0.0,6.6,0,0,3711.9,84.0,4.65
tile-cts-02,fmb_tile,EXP_PES 13,4_1_cts,12.7,0.0,9.1,,,3575.0,,
tile-cts-02,fmb_tile,EXP_PES 13,5_1_grt,3.2,,4.9,0,,,,
top-cts-02,fmb_top,EXP_PES 13,4_1_cts,15.0,0.0,8.1,,,,,
top-cts-02,fmb_top,EXP_PES 13,5_1_grt,-13.0,-32.0,-14.4,0,,,,
clean-build-01,fmb_tile,EXP_PES 13,6_final,41.4,0.0,9.2,0,0,3539.8,62.5,0.24
clean-build-01,fmb_top,EXP_PES 13,4_1_cts,10.0,0.0,8.5,,,,,
clean-build-01,fmb_top,EXP_PES 13,5_1_grt,-0.3,-0.3,-3.1,0,,,,
clean-build-01,fmb_top,EXP_PES 13,5_2_route,-45.7,,-0.0,0,0,,,
clean-build-01,fmb_top,EXP_PES 13,5_4_swap,8.8,0.0,-21.1,0,0,,83.8,1.09
top-eco-03,fmb_top,EXP_PES 13,signoff,8.8,,-21.1,0,0,3633.8,,1.09
top-eco-03,fmb_top,EXP_PES 13,5_5_eco2,-2.9,-2.9,2.7,0,0,,83.8,
clean-build-01,fmb_top,EXP_PES 13,6_final,8.6,0.0,2.7,0,0,,83.8,1.24
clean-build-01,fmb_top,EXP_PES 13,signoff,8.6,0.0,5.0,0,0,3643.1,,1.25
release-1.0,fmb_tile,EXP_PES 13,signoff,41.4,0.0,9.2,0,0,3539.8,,0.24
release-1.0,fmb_top,EXP_PES 13,5_1_grt,-0.3,-0.3,-3.1,0,,,,
release-1.0,fmb_top,EXP_PES 13,signoff,8.6,0.0,5.0,0,0,3643.1,,1.25
release-1.0-repeat-01,fmb_tile,EXP_PES 13,signoff,41.4,,9.2,,,3539.8,,
release-1.0-repeat-01,fmb_top,EXP_PES 13,5_1_grt,5.7,,-17.0,,,,,
flow-repeat-02,fmb_tile,EXP_PES 13,signoff,44.1,,8.3,,,3536.2,61.9,
flow-repeat-02,fmb_top,EXP_PES 13,5_1_grt,0.3,,0.1,,,,,
flow-repeat-02,fmb_top,EXP_PES 13,signoff,9.2,,7.1,,,3661.3,,
grt-repeat-02,fmb_top,EXP_PES 13,5_1_grt release 1.0 mirroring 13585,5.7,,-17.0,,,,,
grt-repeat-02,fmb_top,EXP_PES 13,5_1_grt release 1.0 mirroring 13583,-0.3,,-3.1,,,,,
release-1.0.1,fmb_tile,EXP_PES 13,signoff,44.1,,8.3,,0,3536.2,61.9,0.24
release-1.0.1,fmb_top,EXP_PES 13,5_1_grt,0.3,,0.1,,,,,
release-1.0.1,fmb_top,EXP_PES 13,signoff,9.2,,7.1,,0,3661.3,,0.73
tile-cts-03,fmb_tile,EXP_PES 13,4_1_cts,13.2,0.0,10.0,,,,,
tile-cts-03,fmb_tile,EXP_PES 13,5_1_grt,2.6,0.0,10.1,,,,,
tile-cts-03,fmb_tile,EXP_PES 13,6_final,39.9,0.0,10.0,,0,3542.6,61.9,0.30
top-cts-03,fmb_top,EXP_PES 13,4_1_cts,9.9,0.0,6.5,,,,,
top-cts-03,fmb_top,EXP_PES 13,5_1_grt,5.3,0.0,0.6,0,,,,
release-1.1-build-01,fmb_tile,EXP_PES 13,signoff,41.9,0.0,9.5,,0,3527.4,61.7,0.31
release-1.1-build-01,fmb_top,EXP_PES 13,6_final,19.3,0.0,8.6,0,0,,,0.34
top-cts-04,fmb_top,EXP_PES 13,4_1_cts,1.8,,4.5,,,,,
top-cts-04,fmb_top,EXP_PES 13,5_1_grt,10.7,0.0,4.0,0,,,,
top-cts-04,fmb_tile,EXP_PES 13,4_1_cts,11.2,,10.1,,,,,
top-cts-04,fmb_tile,EXP_PES 13,5_1_grt,4.0,0.0,10.3,0,,,,
release-1.1-build-04,fmb_tile,EXP_PES 13,signoff,44.5,0.0,10.0,,0,3457.7,60.5,0.18
release-1.1-build-04,fmb_top,EXP_PES 13,signoff,-19.9,-54.0,9.4,0,0,3304.4,,0.46
release-1.1-build-05,fmb_top,EXP_PES 13,6_final,13.9,0.0,10.1,0,,,,
release-1.1,fmb_tile,EXP_PES 13,signoff,44.5,0.0,10.0,,0,3457.7,61.1,0.18
release-1.1,fmb_top,EXP_PES 13,5_1_grt,8.3,,0.0,0,,,,
release-1.1,fmb_top,EXP_PES 13,signoff,13.9,0.0,10.1,0,0,3298.4,,0.39
release-1.1-threads-4,fmb_top,EXP_PES 13,6_final,13.9,0.0,10.1,0,,,,
release-1.1.1,fmb_tile,EXP_PES 13,signoff,44.5,0.0,10.0,,0,3457.7,61.1,0.18
release-1.1.1,fmb_top,EXP_PES 13,5_1_grt,4.1,,0.2,0,,,,
release-1.1.1,fmb_top,EXP_PES 13,signoff,15.4,0.0,9.7,0,0,3278.7,,0.46
top-clock-fit-01,fmb_top,EXP_PES 13,5_1_grt,3.2,,2.6,0,,,,
top-clock-fit-01,fmb_top,EXP_PES 13,5_2_route,,,,0,0,,,
top-clock-fit-01-roots,fmb_top,EXP_PES 13,5_1_grt,5.5,,2.8,0,,,,
top-clock-fit-01-roots,fmb_top,EXP_PES 13,5_2_route,,,,0,0,,,
release-1.1.2,fmb_tile,EXP_PES 13,signoff,44.5,0.0,10.0,,0,3457.7,61.1,0.18
release-1.1.2,fmb_top,EXP_PES 13,5_1_grt,3.2,,2.6,0,,,,
release-1.1.2,fmb_top,EXP_PES 13,signoff,10.8,0.0,9.9,0,0,3278.8,,0.52
release-1.2,fmb_tile,EXP_PES 13,signoff,44.5,0.0,10.0,,0,3457.7,61.1,0.18
release-1.2,fmb_top,EXP_PES 13,5_1_grt,3.2,,2.6,0,,,,
release-1.2,fmb_top,EXP_PES 13,signoff,10.8,0.0,9.9,0,0,3278.8,,0.52
