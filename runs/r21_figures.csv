# Written by flow/release_figures.py from the sign-off reports of runs r15 and r21
figure,unit,2.0 at 833 ps (r15),2.1 at 833 ps (r21),2.0 at 943 ps (r15),2.1 at 943 ps (r21)
verdict,,PASS,PASS,PASS,PASS
"setup slack, func, SS",ps,12.46,10.66,122.46,111.31
"setup slack, func, TT",ps,130.18,94.81,240.18,204.80
"setup slack, func, FF",ps,177.88,138.32,287.88,248.32
"hold slack, func, SS",ps,20.43,23.42,20.43,23.42
"hold slack, func, TT",ps,10.90,12.22,10.90,12.22
"hold slack, func, FF",ps,0.63,4.96,0.63,4.96
"setup slack, shift, SS",ps,265.95,276.42,375.95,386.42
"setup slack, shift, TT",ps,431.33,446.78,541.33,556.78
"setup slack, shift, FF",ps,519.63,538.01,629.63,648.01
"hold slack, shift, SS",ps,20.43,23.42,20.43,23.42
"hold slack, shift, TT",ps,10.90,12.22,10.90,12.22
"hold slack, shift, FF",ps,2.16,4.96,2.16,4.96
clock skew,ps,81.78,85.02,81.78,85.02
clock slew,ps,50.83,53.87,50.83,53.87
worst port skew,ps,41.72,55.78,41.72,55.78
worst IR drop,%,2.31,2.31,2.11,2.11
worst IR drop,mV,14.57,14.58,13.31,13.32
power at the IR corner,mW,139.69,140.16,128.55,128.97
leakage power,mW,3.25,3.28,3.25,3.28
synthesized cells,,37369,39229,37369,39229
"placed cells, without taps and fill",,41969,44959,41969,44959
cell area,um2,6818.28,7093.75,6818.28,7093.75
utilisation,%,58.22,59.54,58.22,59.54
registers,,8866,8894,8866,8894
wire length,um,390319.96,438496.57,390319.96,438496.57
vias,,522597,577029,522597,577029
router violations,,0,0,0,0
DRC violations in the drawn windows,,0,0,0,0
tile_interval_cycles,,64,64,64,64
fetch_loop_cycles,,4,4,4,4
fetch_hold_cycles,,761,763,628,622
mutants killed,%,96.67,96.67,93.33,96.67
line coverage,%,100,100,100,100
