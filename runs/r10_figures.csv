figure,unit,1.0,1.1,change
verdict,,PASS,PASS,
"setup slack, func, SS",ps,1.30,0.70,-0.60
"setup slack, func, TT",ps,186.03,186.74,0.70
"setup slack, func, FF",ps,246.33,246.52,0.20
"hold slack, func, SS",ps,19.37,19.37,0
"hold slack, func, TT",ps,8.44,8.43,-0.00
"hold slack, func, FF",ps,0.70,0.70,0
"setup slack, shift, SS",ps,358.15,362.11,3.96
"setup slack, shift, TT",ps,526.12,540.23,14.11
"setup slack, shift, FF",ps,619.42,635.36,15.94
"hold slack, shift, SS",ps,19.37,19.37,0
"hold slack, shift, TT",ps,8.44,8.43,-0.00
"hold slack, shift, FF",ps,0.70,0.70,0
clock skew,ps,72.23,72.23,0.00
clock slew,ps,52.76,52.76,0.00
pass_clk port skew,ps,39.40,39.32,-0.08
worst IR drop,%,2.11,2.11,0
worst IR drop,mV,13.30,13.30,0
power at the IR corner,mW,128.07,128.08,0.01
leakage power,mW,3.26,3.26,0.00
synthesized cells,,36768,36858,90
"placed cells, without taps and fill",,41996,42114,118
cell area,um2,6652.45,6661.78,9.33
utilisation,%,57.43,57.48,0.04
registers,,8566,8566,0
cells added,,,191,
cells removed,,,73,
cells moved,,,0,
cells resized,,,0,
nets rerouted,,,512,
wire length,um,377824.74,379655.70,1830.95
vias,,510316,512154,1838
router violations,,0,0,0
DRC violations in the drawn windows,,0,0,0
tile_interval_cycles,,64,64,0
fetch_loop_cycles,,4,4,0
fetch_hold_cycles,,622,622,0
mutants killed,%,96.67,96.67,0
line coverage,%,100,100,0
