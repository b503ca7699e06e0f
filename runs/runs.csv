run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-tile-lanes3,synthesis,,,,,,3212.3
synth-tile-lanes4,synthesis,,,,,,3591.8
synth-tile-lanes5,synthesis,,,,,,3980.2
synth-top,synthesis,,,,,,2889.8
tile-pins-before-grid,pins,,,,,,
tile-place-1,place,2.1,0.0,,,,4139
tile-place-2,place,11.4,0.0,,,,4142
tile-place-3,place,-35.5,-176.6,,,,4143
tile-place-4,place,29.2,0.0,,,,4150
tile-route-1,route,-6.4,-73.6,-2.7,2,0,4347
tile-route-2,route,9.8,0.0,6.0,3,0,4329
tile-route-3,route,-0.1,-0.2,8.7,2,0,4327
tile-signoff-1,signoff,12.8,0.0,4.6,3,0,4300
top-macros-1,floorplan,,,,,,
top-gplace-1,gplace,,,,,,
top-place-1,place,13.5,0.0,,1090,,4816
top-place-2,place,19.3,0.0,,1381,,4886
top-place-3,place,27.5,0.0,,1023,,4827
top-cts-1,cts,-202.4,-74602.5,-152.7,,,5571
top-place-4,place,18.5,0.0,,,,4860
top-cts-2,cts,-146.9,-91887.7,-100.3,,,5414
top-cts-3,cts,-21.6,-38609.5,6.5,,,4941
top-route-1,drt,-79.9,-45453.6,3.4,1485,357,5321
top-route-2,final,10.2,-35657.1,7.1,770,0,5307
top-signoff-1,signoff,14.1,,6.0,,0,5307
tile-power-1,route,14.6,0.0,3.1,,0,4345
tile-power-2,route,0.3,0.0,1.6,,0,4322
tile-route-4,route,-0.7,-0.7,5.5,,0,4347
tile-route-5,route,8.3,0.0,9.6,,0,4366
tile-signoff-2,signoff,33.5,0.0,9.2,,0,4337
top-route-3,final,1.1,-32959.8,5.6,1236,0,5184
top-signoff-2,signoff,11.8,,5.3,,0,5184
top-route-4,route,17.8,0.0,4.7,0,361,5261
top-signoff-3,signoff,0.02,0.0,7.4,0,316,5261
top-route-5,final,6.2,,8.6,,0,
top-route-6,final,-5.9,,8.2,,0,
top-route-7,final,-26.2,,8.2,,0,
top-route-8,final,-6.4,,6.2,,0,
top-route-9,final,-28.0,,7.8,,0,
top-route-10,final,-43.0,,7.7,,0,
top-route-11,drt,,,,,70,
top-route-12,final,-56.8,,9.2,,0,
tile-route-6,final,3.9,0.0,10.0,,0,
tile-route-7,final,13.0,0.0,9.7,,0,
tile-signoff-3,signoff,30.1,0.0,9.4,,0,4361
tile-route-8,final,9.9,0.0,8.4,,0,
top-route-13,final,-4.9,,4.5,,0,
top-route-14,final,10.7,,4.4,,0,
top-route-15,final,0.8,,4.3,,0,
top-route-16,final,5.0,0.0,4.3,0,0,
top-floorplan-1,grt,-96.7,,,1884,,
top-floorplan-2,drt,,,,0,2414,
top-signoff-4,signoff,7.8,0.0,4.5,,0,5133
top-route-17,final,4.9,0.0,4.3,0,0,
tile-signoff-4,signoff,27.5,0.0,8.5,,0,4365
top-signoff-5,signoff,7.7,0.0,4.5,,0,5133
tile-signoff-5,signoff,27.5,0.0,8.5,,0,4365
top-signoff-6,signoff,7.7,0.0,4.5,,0,5133
top-route-18,final,4.1,0.0,6.6,0,0,
top-route-19,final,3.7,0.0,6.6,0,0,
top-route-20,final,-13.7,-40.3,6.5,0,0,
top-signoff-7,signoff,5.2,0.0,3.9,,0,5420
tile-signoff-6,signoff,27.5,0.0,8.5,,0,4365
top-signoff-8,signoff,5.2,0.0,3.9,,0,5420
top-area-1,grt,-270.5,,,11550,,
top-area-2,gplace,,,,,,
top-area-3,grt,-161.9,,,6713,,
top-area-4,grt,,,,50729,,
top-area-5,grt,-243.5,,,5414,,
top-area-6,grt,-287.3,,,4414,,
top-area-7,grt,,,,74841,,
top-area-8,grt,-324.1,,,5434,,
top-area-9,grt,-227.5,,,7330,,
top-area-10,grt,-140.9,,,6901,,
top-area-11,grt,-152.3,,,6896,,
top-area-12,grt,-123.7,,,7149,,
top-area-13,grt,-305.6,,,11620,,
top-area-14,grt,-110.4,,,6658,,
top-area-15,grt,-127.9,,,6696,,
top-area-16,grt,-97.7,,,4963,,
top-area-17,grt,-78.9,,,6568,,
top-area-18,grt,-123.1,,,6934,,
top-area-19,grt,-246.9,,,6532,,
top-area-20,grt,,,,13692,,
top-area-21,grt,-155.5,,,5782,,
top-area-22,grt,-195.5,,,8230,,
top-route-21,grt,-155.5,-10573.5,,5782,,
top-route-21,final,13.1,0.0,5.0,0,0,
top-area-23,grt,,,,,,
top-area-24,grt,,,,,,
top-area-25,final,13.1,0.0,5.0,0,0,
top-area-26,grt,-202.9,-10522.6,,4545,,
top-area-27,grt,-160.4,-5846.9,,5204,,
top-area-27,final,9.2,0.0,5.2,0,0,
top-area-28,grt,-264.8,-8021.4,,5096,,
top-area-28,final,16.5,0.0,4.7,0,0,
top-area-29,cts,,,,,,
tile-signoff-7,signoff,27.5,0.0,8.5,,0,4365
top-signoff-9,signoff,13.7,0.0,5.3,,0,5175
top-route-22,grt,-160.4,-5846.9,,5204,,
top-route-22,final,9.2,0.0,5.2,0,0,
tile-signoff-8,signoff,27.5,0.0,8.5,,0,4365
top-signoff-10,signoff,8.3,0.0,5.2,,0,5332
top-route-23,grt,-139.3,-5207.1,,5953,,
top-route-23,final,7.9,0.0,5.6,0,0,
top-route-24,grt,-205.6,-4975.2,,5742,,
top-route-24,final,8.6,0.0,5.5,0,0,
top-route-25,grt,-190.9,-39073.8,,5751,,
top-route-25,final,11.5,0.0,5.3,0,0,
top-route-26,grt,-197.3,-8325.2,,5965,,
top-route-26,final,20.1,0.0,5.1,0,0,
top-route-27,grt,-258.7,-7703.1,,21683,,
top-route-27,final,11.0,0.0,5.6,0,0,
tile-signoff-9,signoff,27.5,0.0,8.5,,0,4365
top-signoff-11,signoff,11.0,0.0,5.5,,0,5311
top-route-28,final,10.4,0.0,5.7,,0,
top-route-29,grt,,,,22189,,
top-route-29,drt,,,,,38,
top-route-30,final,5.1,0.0,5.6,,0,
top-route-31,final,10.9,0.0,5.7,,0,
top-route-32,grt,-258.7,-7703.1,,21683,,
top-route-32,final,10.9,0.0,5.7,0,0,
tile-signoff-10,signoff,27.5,0.0,8.5,,0,4365
top-signoff-12,signoff,10.9,0.0,5.7,,0,5311
tile-eco-1,eco,,,,,2308,
tile-eco-2,eco,,,,,363,
tile-eco-3,eco,-737.0,,,,0,
tile-eco-4,final,-147.3,,,,0,
tile-eco-5,final,-0.7,,-28.5,,0,
tile-eco-6,signoff,29.0,0.0,9.5,,0,4551
tile-eco-7,final,20.4,0.0,9.4,,0,
top-eco-1,eco,,,,,,
top-eco-2,eco,,,,,7320,
top-eco-3,eco,,,,,0,
top-eco-4,signoff-partial,9.4,0.0,6.1,,0,
top-eco-5,final,9.7,0.0,5.7,,0,
top-eco-6,signoff,10.3,0.0,5.6,,0,
tile-signoff-11,signoff,27.1,0.0,9.5,,0,4554
top-eco-7,eco,10.8,,5.1,,0,
top-eco-8,signoff-partial,8.5,0.0,5.4,,0,
tile-signoff-12,signoff,27.1,0.0,9.5,,0,4554
top-signoff-13,signoff-error,,,,,,
tile-signoff-13,signoff,27.1,0.0,9.5,,0,4554
top-signoff-14,signoff,11.1,0.0,5.6,,0,5369
top-eco-9,signoff-partial,-20.4,-50.2,1.3,,0,
top-eco-10,signoff-partial,8.0,0.0,5.7,,0,
top-eco-11,signoff-partial,5.4,0.0,6.0,,0,
top-eco-12,signoff-partial,10.6,0.0,5.8,,0,
tile-signoff-14,signoff,27.1,0.0,9.5,,0,4554
top-eco-13,signoff-partial,9.1,0.0,5.8,,0,
top-signoff-15,signoff,10.6,0.0,5.8,,0,5368
tile-route-9,signoff-partial,27.7,0.0,8.1,,0,4504
top-route-33,grt,,,,137707,,
top-route-33,final,9.4,0.0,5.2,0,0,
tile-signoff-15,signoff,27.1,0.0,9.5,,0,4554
top-route-34,grt,,,,133878,,
top-route-34,final,-38.2,,5.3,0,0,
top-signoff-16,signoff,-37.3,-266.6,5.4,,0,5381
top-route-35,grt,,,,139418,,
top-route-35,signoff-partial,73.4,0.0,5.0,0,0,
tile-signoff-16,signoff,27.1,0.0,9.5,,0,4554
top-route-36,grt,,,,139418,,
top-route-36,final,73.6,0.0,5.0,0,0,
top-signoff-17,signoff,73.4,0.0,5.0,,0,5152
