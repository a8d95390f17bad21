window,violations,violated_rules,stock_markers,margin_markers,seconds
4,0,,932,807,37
14,0,,1411,967,40
19,0,,948,1075,67
20,0,,1046,1823,25
21,0,,970,890,21
22,0,,1045,814,9
23,0,,1117,983,14
24,0,,1816,1796,27
30,0,,981,1706,28
32,0,,1162,1755,26
33,0,,1656,1244,23
38,0,,914,955,68
40,0,,955,742,22
43,0,,1791,1588,23
51,0,,1191,1553,23
57,0,,997,1024,78
58,0,,1072,1555,26
59,0,,990,724,24
61,0,,1168,769,15
62,0,,1877,1690,22
77,0,,1078,1954,25
78,0,,974,1249,29
79,0,,1076,1198,14
80,0,,1184,1453,17
81,0,,1880,2413,33
83,0,,564,3956,81
136,0,,1002,1344,23
137,0,,1076,1674,27
139,0,,630,3772,58
153,0,,1136,1558,27
155,0,,1120,623,11
156,0,,1209,850,14
157,0,,1950,1684,26
172,0,,1029,1576,24
174,0,,1016,681,9
175,0,,1114,817,12
182,0,,954,1578,27
184,0,,1117,1660,25
185,0,,1638,1121,23
187,0,,599,2954,32
191,0,,1100,1604,21
193,0,,1091,685,9
194,0,,1196,842,11
201,0,,1016,1593,26
207,0,,606,3388,51
213,0,,952,780,31
