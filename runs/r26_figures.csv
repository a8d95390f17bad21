# Written by flow/release_figures.py from the sign-off reports of runs r26 and r25 (r25's 833 ps report from its sign-off run again alone)
figure,unit,2.2 at 833 ps (r26),2.2 at 943 ps (r26),2.2 at 833 ps (r25),2.2 at 943 ps (r25)
verdict,,PASS,PASS,PASS,PASS
"setup slack, func, SS",ps,5.25,115.25,12.05,115.69
"setup slack, func, TT",ps,125.55,235.55,123.97,233.70
"setup slack, func, FF",ps,168.28,278.27,163.48,273.48
"hold slack, func, SS",ps,22.38,22.38,19.46,19.46
"hold slack, func, TT",ps,11.39,11.39,11.69,11.69
"hold slack, func, FF",ps,4.98,4.98,4.99,4.99
"setup slack, shift, SS",ps,284.59,394.59,276.85,386.85
"setup slack, shift, TT",ps,448.89,558.89,442.69,552.69
"setup slack, shift, FF",ps,540.34,650.34,530.58,640.58
"hold slack, shift, SS",ps,22.38,22.38,19.46,19.46
"hold slack, shift, TT",ps,11.39,11.39,11.69,11.69
"hold slack, shift, FF",ps,4.98,4.98,4.99,4.99
clock skew,ps,77.87,77.87,78.28,78.28
clock slew,ps,47.90,47.90,51.03,51.03
worst port skew,ps,40.10,40.10,39.70,39.70
worst IR drop,%,2.32,2.12,2.32,2.12
worst IR drop,mV,14.60,13.33,14.60,13.33
power at the IR corner,mW,140.23,128.90,140.22,128.90
leakage power,mW,3.28,3.28,3.28,3.28
synthesized cells,,39326,39326,39326,39326
"placed cells, without taps and fill",,44437,44437,44419,44419
cell area,um2,7055.54,7055.54,7054.62,7054.62
utilisation,%,59.35,59.35,59.35,59.35
registers,,8898,8898,8898,8898
wire length,um,433373.46,433373.46,433334.45,433334.45
vias,,570523,570523,569855,569855
router violations,,0,0,0,0
DRC violations in the drawn windows,,0,0,0,0
tile_interval_cycles,,64,64,64,64
fetch_loop_cycles,,4,4,4,4
fetch_hold_cycles,,867,828,867,828
mutants killed,%,100,100,100,100
line coverage,%,100,100,100,100
