figure,unit,1.1 at 943 ps (r10),2.0 at 833 ps,2.0 at 943 ps
verdict,,PASS,PASS,PASS
"setup slack, func, SS",ps,0.70,12.46,122.46
"setup slack, func, TT",ps,186.74,130.18,240.18
"setup slack, func, FF",ps,246.52,177.88,287.88
"hold slack, func, SS",ps,19.37,20.43,20.43
"hold slack, func, TT",ps,8.43,10.90,10.90
"hold slack, func, FF",ps,0.70,0.63,0.63
"setup slack, shift, SS",ps,362.11,265.95,375.95
"setup slack, shift, TT",ps,540.23,431.33,541.33
"setup slack, shift, FF",ps,635.36,519.63,629.63
"hold slack, shift, SS",ps,19.37,20.43,20.43
"hold slack, shift, TT",ps,8.43,10.90,10.90
"hold slack, shift, FF",ps,0.70,2.16,2.16
clock skew,ps,72.23,81.78,81.78
clock slew,ps,52.76,50.83,50.83
worst port skew,ps,39.32,41.72,41.72
worst IR drop,%,2.11,2.31,2.11
worst IR drop,mV,13.30,14.57,13.31
power at the IR corner,mW,128.08,139.69,128.55
leakage power,mW,3.26,3.25,3.25
synthesized cells,,36858,37369,37369
"placed cells, without taps and fill",,42114,41969,41969
cell area,um2,6661.78,6818.28,6818.28
utilisation,%,57.48,58.22,58.22
registers,,8566,8866,8866
cells added,,191,,
cells removed,,73,,
cells moved,,0,,
cells resized,,0,,
nets rerouted,,512,,
wire length,um,379655.70,390319.96,390319.96
vias,,512154,522597,522597
router violations,,0,0,0
DRC violations in the drawn windows,,0,0,0
tile_interval_cycles,,64,64,64
fetch_loop_cycles,,4,4,4
fetch_hold_cycles,,622,761,628
mutants killed,%,96.67,96.67,96.67
line coverage,%,100,100,100
