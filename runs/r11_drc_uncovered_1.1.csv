window,violations,violated_rules,stock_markers,margin_markers,seconds
4,0,,932,807,53
14,0,,1411,967,63
19,0,,948,1075,82
20,0,,1046,1823,34
21,0,,970,890,26
22,0,,1045,814,11
23,0,,1117,983,13
24,0,,1816,1796,24
30,0,,981,1706,26
32,0,,1162,1755,23
33,0,,1656,1244,23
40,0,,955,742,23
43,0,,1791,1588,23
51,0,,1191,1553,23
57,0,,997,1024,78
58,0,,1072,1555,27
59,0,,990,724,23
61,0,,1168,769,13
62,0,,1877,1690,25
71,0,,1588,1832,63
77,0,,1078,1954,31
78,0,,974,1249,35
79,0,,1076,1198,15
80,0,,1184,1453,17
136,0,,1002,1344,26
137,0,,1076,1674,27
139,0,,630,3772,63
153,0,,1136,1558,28
155,0,,1120,623,10
156,0,,1209,850,13
157,0,,1950,1684,28
172,0,,1029,1576,28
174,0,,1016,681,10
175,0,,1114,817,12
182,0,,954,1578,30
184,0,,1118,1659,31
185,0,,1637,1123,29
191,0,,1100,1604,43
192,0,,1002,744,39
193,0,,1091,685,20
201,0,,1016,1593,43
207,0,,606,3388,88
210,0,,910,1279,69
213,0,,952,780,61
