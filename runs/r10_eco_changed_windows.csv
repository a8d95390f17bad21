window
36
37
54
55
56
67
68
69
70
71
72
73
74
75
76
77
78
79
80
81
82
85
86
87
88
89
90
91
92
93
94
95
96
97
98
99
100
101
102
103
104
105
106
107
108
109
110
111
112
114
115
116
117
118
119
120
121
122
123
124
125
126
127
128
138
139
140
141
142
143
144
145
146
147
148
149
150
157
158
159
160
161
162
163
164
165
166
167
168
169
176
177
180
181
182
183
184
185
190
191
192
193
194
195
196
197
198
199
200
209
210
211
212
213
214
215
216
217
218
219
