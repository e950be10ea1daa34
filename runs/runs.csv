run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
r01,2026-12-20,dscd_slice,place,-361.5,,,,,9032.1,8b34750
f02,2026-12-20,dscd_slice,place,-385.8,-97932.1,8.0,,,9393.8,8b34750
f01,2026-12-20,dscd_slice,place,-416.5,-91960.9,7.2,1713,,9393.8,8b34750
t01,2026-12-20,dscd_top,synth,,,,,,662.1,21cabce
t01,2026-12-20,dscd_top,place,-4.9,-4.9,11.3,,,809.1,21cabce
r02,2026-12-20,dscd_slice,place,-336.2,-52414.7,7.1,,,8968.1,8d32e66
f03,2026-12-20,dscd_slice,check,,,,,,,ccf7ebc
f04,2026-12-20,dscd_slice,place,-60.8,-1924.4,7.5,184,,9410.7,522bb31
f05,2026-12-20,dscd_slice,place,-280.4,-100255.4,7.7,,,9544.3,522bb31
s10,2026-12-20,dscd_slice,grt,-18.3,-36.9,14.0,0,,10266.6,1141e22
t02,2026-12-20,dscd_top,route,,,,647,,,fc57fb3
t02,2026-12-20,dscd_top,final,13.7,0.0,-0.9,0,0,961.3,fc57fb3
t03,2026-12-20,dscd_top,final,121.2,0.0,1.6,0,0,1006.7,006ea1c
s01,2026-12-20,dscd_slice,place,9.5,0.0,8.4,225,,9390.9,522bb31
s02,2026-12-20,dscd_slice,cts,-23.8,-164.5,13.1,,,10331.5,522bb31
s03,2026-12-20,dscd_slice,grt,-15.4,-121.2,14.0,0,,10386.9,522bb31
s03,2026-12-20,dscd_slice,route,,,,,9048,,522bb31
t04,2026-12-20,dscd_top,final,38.9,0.0,1.3,0,0,,20f1562
s11,2026-12-20,dscd_slice,cts,-36.6,-145.4,-26.8,,,,d8dad8e
s12,2026-12-20,dscd_slice,cts,12.8,0.0,13.8,,,10305.8,0b79640
t05,2026-12-20,dscd_top,final,8.4,0.0,4.8,0,0,,3e84756
s13,2026-12-20,dscd_slice_b,place,14.3,0.0,7.3,,,9284.9,0b79640
s13,2026-12-20,dscd_slice_b,cts,12.1,0.0,13.8,,,10226.2,0b79640
s13,2026-12-20,dscd_slice_b,grt,6.2,0.0,14.0,0,,10293.5,9c3a66a
s12,2026-12-20,dscd_slice,grt,-27.8,-88.3,5.1,0,,10439.3,9c3a66a
s12,2026-12-20,dscd_slice,route,,,,,0,10439.3,9c3a66a
s12,2026-12-20,dscd_slice,final,-34.8,-111.7,11.3,,0,10439.3,8f4c827
t06,2026-12-20,dscd_top,final,112.6,0.0,4.1,0,0,1008.8,8f4c827
e01,2026-12-20,dscd_slice,eco,,,,,13,10445.8,f764e72
t07,2026-12-20,dscd_top,final,141.2,0.0,4.8,0,0,1004.4,c262253
s14,2026-12-20,dscd_slice,place,7.3,0.0,7.5,,,9424.8,8f57127
s14,2026-12-20,dscd_slice,cts,13.7,0.0,13.3,,,10300.6,8f57127
s14,2026-12-20,dscd_slice,grt,14.5,0.0,13.8,0,,10358.3,8f57127
s14,2026-12-20,dscd_slice,route,,,,,1,10358.3,8f57127
s14,2026-12-20,dscd_slice,final,10.8,0.0,2.4,,1,10358.3,2c15886
t08,2026-12-20,dscd_top,final,122.6,0.0,0.5,0,4,1008.0,4c740d4
s16,2026-12-20,dscd_slice_b,place,8.7,0.0,7.4,,,9389.6,377f047
s16,2026-12-20,dscd_slice_b,cts,11.2,0.0,20.3,,,9713.9,377f047
s16,2026-12-21,dscd_slice_b,grt,19.6,0.0,19.6,0,,9760.5,377f047
t10,2026-12-21,dscd_top,final,127.7,0.0,2.7,0,0,998.3,3bef863
t09,2026-12-21,dscd_top_b,place,106.4,0.0,11.0,,,817.7,6b16e9b
t09,2026-12-21,dscd_top_b,cts,63.3,0.0,4.9,,,950.1,6b16e9b
t09,2026-12-21,dscd_top_b,grt,87.5,0.0,0.7,0,,950.1,6b16e9b
s15,2026-12-21,dscd_slice,cts,12.2,0.0,9.6,,,9791.4,0c4ed25
s15,2026-12-21,dscd_slice,grt,26.8,0.0,10.0,0,,9826.7,0c4ed25
s15,2026-12-21,dscd_slice,route,16.5,0.0,4.0,,0,9826.7,0c4ed25
s15,2026-12-21,dscd_slice,final,16.5,0.0,4.0,,0,9826.7,968b7bb
t11,2026-12-21,dscd_top,final,61.3,0.0,4.6,0,0,,968b7bb
s17,2026-12-21,dscd_slice_b,place,8.7,0.0,7.6,,,9391.6,f4686a4
s17,2026-12-21,dscd_slice_b,cts,12.6,0.0,9.6,,,9727.1,f4686a4
s17,2026-12-21,dscd_slice_b,grt,15.3,0.0,9.7,0,,9766.3,f4686a4
s17,2026-12-21,dscd_slice_b,route,8.1,0.0,-3.3,,0,9766.3,f4686a4
t12,2026-12-21,dscd_top_b,final,119.5,0.0,2.3,0,0,1012.5,cde3d38
s18,2026-12-21,dscd_slice,final,16.5,0.0,4.9,,0,9826.7,03531d3
t13,2026-12-21,dscd_top,final,78.6,0.0,3.3,0,0,,03531d3
g04,2026-12-21,dscd_slice,signoff,16.5,0.0,4.9,,0,9826.7,03531d3
g04,2026-12-21,dscd_top,signoff,112.4,0.0,3.3,,0,1006.9,03531d3
s19,2026-12-21,dscd_slice_b,final,8.1,0.0,0.3,,0,,e3f81bd
t14,2026-12-21,dscd_top_b,final,94.4,0.0,3.3,0,0,,e3f81bd
w02,2026-12-21,dscd_slice,place,7.3,0.0,7.5,,,9424.8,3ec0c52
w02,2026-12-21,dscd_slice,cts,13.2,0.0,9.5,,,9789.9,37241fb
w02,2026-12-21,dscd_slice,grt,26.6,0.0,7.7,0,,9828.7,37241fb
w02,2026-12-21,dscd_slice_b,place,8.7,0.0,7.6,,,9391.6,3ec0c52
w02,2026-12-21,dscd_slice_b,cts,11.9,0.0,10.0,,,9717.2,37241fb
w02,2026-12-21,dscd_slice_b,grt,27.6,0.0,10.0,0,,9754.1,37241fb
w02,2026-12-21,dscd_slice_b,route,-28.4,-85.4,2.9,,1,9754.1,37241fb
w03,2026-12-21,dscd_slice,route,,,,,1,9828.7,dae3e57
w03,2026-12-21,dscd_slice,place,7.3,0.0,7.5,,,9424.8,e4af7d2
w03,2026-12-21,dscd_slice,cts,13.2,0.0,9.5,,,9789.9,e4af7d2
w03,2026-12-21,dscd_slice,grt,26.9,0.0,6.7,0,,9833.1,e4af7d2
w03,2026-12-21,dscd_slice_b,place,8.7,0.0,7.6,,,9391.6,46f1d5a
w03,2026-12-21,dscd_slice_b,cts,11.9,0.0,10.0,,,9717.2,46f1d5a
w03,2026-12-21,dscd_slice_b,grt,26.3,0.0,10.0,0,,9755.6,46f1d5a
w03,2026-12-21,dscd_slice_b,route,8.2,0.0,-8.8,,0,9755.6,46f1d5a
w03,2026-12-21,dscd_slice_b,eco,-0.7,-0.7,5.9,,0,9764.6,1effea0
w03,2026-12-21,dscd_slice_b,signoff,-0.7,-0.7,5.9,,11,9764.6,1effea0
w04,2026-12-21,dscd_slice,route,,,,,0,9833.1,3fb3e71
w04,2026-12-21,dscd_slice_b,eco,10.9,0.0,5.5,,0,9764.8,fe8e6b7
w04,2026-12-22,dscd_slice_b,signoff,10.9,0.0,7.5,,0,9764.8,fe8e6b7
w05,2026-12-22,dscd_slice_b,eco,15.6,0.0,6.0,,0,9766.1,d2513fd
w05,2026-12-22,dscd_slice_b,signoff,15.6,0.0,6.0,,0,9766.1,63c4ec4
w05,2026-12-22,dscd_slice,eco,19.2,0.0,3.5,,0,9841.6,7ed8f5e
w05,2026-12-22,dscd_slice,signoff,19.2,0.0,3.5,,0,9841.6,7ed8f5e
w05,2026-12-22,dscd_slice,eco,19.2,0.0,3.5,,0,9841.8,3497c90
w06,2026-12-22,dscd_slice,eco,7.4,0.0,3.5,,0,,3497c90
w06,2026-12-22,dscd_slice,signoff,7.4,0.0,3.5,,0,,3497c90
w06,2026-12-22,dscd_top,signoff,129.1,0.0,-0.4,,0,,3497c90
w06,2026-12-22,dscd_top,signoff,129.1,0.0,3.2,,0,,09ba137
w06,2026-12-22,dscd_slice_b,signoff,15.6,0.0,6.0,,0,,3497c90
w07,2026-12-22,dscd_slice,signoff,7.4,0.0,3.5,,0,,853ea5f
w07,2026-12-22,dscd_slice_b,grt,26.3,0.0,10.0,,,,853ea5f
w07,2026-12-22,dscd_top,signoff,129.1,0.0,3.2,,0,,853ea5f
w07,2026-12-22,flat,signoff,7.4,0.0,3.2,,,,853ea5f
w08,2026-12-23,dscd_slice_b,route,8.2,0.0,-8.8,,0,,853ea5f
w08,2026-12-23,dscd_slice_b,signoff,15.6,0.0,6.0,,0,,853ea5f
w08,2026-12-23,dscd_top_b,signoff,109.0,0.0,3.2,,0,54214.3,4a5694f
w08,2026-12-23,flat_b,signoff,15.6,0.0,3.2,,,,4a5694f
w09,2026-12-23,dscd_slice,eco,9.6,0.0,2.7,,0,,b655fee
w09,2026-12-23,dscd_slice,signoff,9.6,0.0,2.7,,0,,b655fee
w09,2026-12-23,dscd_top,signoff,133.8,0.0,1.7,,0,57072.0,b655fee
w09,2026-12-23,dscd_slice_b,signoff,15.6,0.0,6.0,,0,,b655fee
w09,2026-12-23,dscd_top_b,signoff,131.0,0.0,4.3,,0,54214.3,b655fee
w09,2026-12-23,flat,signoff,9.6,0.0,1.7,,,,b655fee
w09,2026-12-23,flat_b,signoff,15.5,0.0,4.3,,,,b655fee
w10,2026-12-23,dscd_slice,place,-219.1,-63166.6,9.2,,,,51af9a8
w10,2026-12-23,dscd_slice,place,-46.6,-3443.8,7.8,,,,6066481
w10,2026-12-23,dscd_slice,place,6.9,0.0,9.4,,,10113.2,3e2c363
w10,2026-12-23,dscd_slice,cts,-9.4,-10.5,4.6,,,10490.7,3e2c363
w10,2026-12-23,dscd_slice,grt,9.2,0.0,10.0,0,,10527.2,3e2c363
w10,2026-12-24,dscd_slice,place,8.1,0.0,7.9,,,10051.8,0e3860d
w10,2026-12-24,dscd_slice,cts,9.4,0.0,9.9,,,10419.7,0e3860d
w10,2026-12-24,dscd_slice,grt,23.0,0.0,9.0,0,,10449.3,0e3860d
w10,2026-12-24,dscd_slice,eco,14.4,0.0,1.0,,0,10459.0,0e3860d
w11,2026-12-24,dscd_top,final,37.0,0.0,4.0,0,0,,87ef57c
w11,2026-12-24,dscd_slice,signoff,14.4,0.0,2.4,,0,,87ef57c
w11,2026-12-24,dscd_top,signoff,138.7,0.0,4.0,,0,57072.0,87ef57c
w11,2026-12-24,flat,signoff,14.4,0.0,2.4,,,,87ef57c
w11,2026-12-24,dscd_slice_b,place,6.6,0.0,7.6,,,10087.7,87ef57c
w11,2026-12-24,dscd_slice_b,cts,11.5,0.0,9.9,,,10436.6,87ef57c
w11,2026-12-24,dscd_slice_b,grt,22.7,0.0,9.8,0,,10477.5,87ef57c
w11,2026-12-24,dscd_slice_b,route,,,,,0,,87ef57c
w11,2026-12-24,dscd_slice_b,eco,24.2,0.0,4.4,,0,10485.5,87ef57c
w11,2026-12-24,dscd_slice_b,final,24.2,0.0,22.0,,0,10485.5,87ef57c
w11,2026-12-24,dscd_slice_b,signoff,24.2,0.0,4.4,,0,,87ef57c
w11,2026-12-24,dscd_top_b,final,61.6,0.0,5.7,0,0,,87ef57c
w11,2026-12-24,dscd_top_b,final,79.9,0.0,-0.5,0,0,,2f5f1ba
w11,2026-12-24,dscd_top_b,signoff,,,-0.5,,,54214.3,2f5f1ba
w11,2026-12-24,dscd_top_b,final,-320.3,-320.3,3.6,0,0,,c4fd9b8
w11,2026-12-24,dscd_top_b,final,79.9,0.0,3.6,0,0,,1616f41
w11,2026-12-24,dscd_top_b,signoff,74.4,0.0,3.6,,0,54214.3,1616f41
w11,2026-12-24,flat_b,signoff,24.2,0.0,4.4,,,,1616f41
w12,2026-12-24,dscd_slice,place,14.6,0.0,8.0,,,10057.4,8b5a1e3
w12,2026-12-24,dscd_slice,cts,11.6,0.0,9.7,,,10408.1,8b5a1e3
w12,2026-12-24,dscd_slice,grt,27.0,0.0,5.8,0,,10438.0,8b5a1e3
w12,2026-12-24,dscd_slice_b,place,8.9,0.0,7.3,,,10097.8,8b5a1e3
w12,2026-12-24,dscd_slice_b,cts,11.7,0.0,9.0,,,10433.7,8b5a1e3
w12,2026-12-24,dscd_slice_b,grt,11.4,0.0,8.3,0,,10472.4,8b5a1e3
w12,2026-12-24,dscd_slice,route,,,,,0,,8b5a1e3
w13,2026-12-24,dscd_slice,place,14.6,0.0,8.0,,,10057.4,d70b128
w13,2026-12-24,dscd_slice,cts,11.6,0.0,9.7,,,10408.1,d70b128
w13,2026-12-24,dscd_slice,grt,27.0,0.0,5.8,0,,10438.0,d70b128
w13,2026-12-24,dscd_slice,route,,,,,0,10438.0,d70b128
w13,2026-12-24,dscd_slice,eco,38.5,0.0,4.0,,0,10448.0,3b659ba
w13,2026-12-24,dscd_slice_b,place,8.9,0.0,7.3,,,10097.8,d70b128
w13,2026-12-24,dscd_slice_b,cts,11.7,0.0,9.0,,,10433.7,d70b128
w13,2026-12-24,dscd_slice_b,grt,11.4,0.0,8.3,0,,10472.4,d70b128
w13,2026-12-24,dscd_slice_b,route,,,,,0,,9ed8ee5
w13,2026-12-24,dscd_top,final,82.0,0.0,2.8,0,0,,3952e24
w13,2026-12-24,dscd_slice,signoff,38.5,0.0,4.0,,0,,3952e24
w14,2026-12-25,dscd_slice,place,14.6,0.0,8.0,,,10057.4,b4ca3e3
w14,2026-12-25,dscd_slice,cts,11.7,0.0,9.8,,,10411.1,b4ca3e3
w14,2026-12-25,dscd_slice,grt,27.2,0.0,10.0,0,,10443.5,b4ca3e3
w14,2026-12-25,dscd_slice,route,,,,,0,10443.5,b4ca3e3
w14,2026-12-25,dscd_slice,eco,21.6,0.0,2.9,,0,10443.5,b4ca3e3
w14,2026-12-25,dscd_slice_b,place,8.9,0.0,7.3,,,10097.8,b4ca3e3
w14,2026-12-25,dscd_slice_b,cts,11.5,0.0,9.4,,,10440.2,b4ca3e3
w14,2026-12-25,dscd_slice_b,grt,19.0,0.0,8.2,0,,10482.4,b4ca3e3
w14,2026-12-25,dscd_slice_b,route,,,,,0,10482.4,b4ca3e3
w14,2026-12-25,dscd_slice_b,eco,15.7,0.0,4.4,,0,10482.4,b4ca3e3
w14,2026-12-25,dscd_top,final,86.1,0.0,0.3,0,0,,1aa42c1
w14,2026-12-25,dscd_top_b,final,93.0,0.0,3.6,0,0,,1aa42c1
