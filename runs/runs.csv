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
