seed,windows,new_windows,union_windows,violations,stock_markers,seconds
0,5 7 12 28 34 36 37 56 60 66 69 74 87 88 92 94 103 104 105 106 108 110 116 119 125 126 127 145 148 151 152 164 167 168 169 170 177 179 180 197 199 202 220 221 222 227,46,46,0,46279,863
2,7 10 11 16 29 37 45 47 48 50 53 56 63 64 65 89 90 91 94 96 99 100 102 105 107 114 115 118 120 124 131 140 144 145 149 158 161 165 198 200 216 217 218 219 221 223,39,85,0,46572,866
3,2 6 12 15 28 37 44 45 46 47 53 54 56 84 85 86 88 89 100 101 104 107 109 110 113 115 116 117 118 119 120 121 122 130 132 140 145 148 164 168 176 179 180 181 208 223,20,105,0,46980,928
4,0 6 9 10 17 27 28 45 56 66 72 86 91 95 97 100 101 104 105 108 112 115 121 123 127 129 130 142 143 145 148 149 150 159 160 180 181 186 189 190 199 205 209 221 222 227,20,125,0,45842,864
5,6 8 10 28 37 48 49 53 56 66 74 75 87 88 91 92 97 98 100 102 104 108 111 114 115 117 118 121 123 129 130 132 135 142 148 150 159 164 170 178 180 186 197 199 217 227,7,132,0,46464,925
6,7 8 9 28 31 35 37 46 47 48 49 64 65 66 75 76 88 89 91 97 104 106 109 111 115 116 118 119 122 124 129 130 132 147 148 159 161 162 168 170 171 181 183 199 216 222,7,139,0,47718,947
7,5 7 8 9 10 25 26 29 45 63 64 66 70 82 85 86 89 92 94 99 100 101 102 103 104 105 111 112 115 119 123 125 143 144 148 158 160 163 168 181 183 189 198 199 202 214,6,145,0,46681,935
8,6 10 31 34 35 36 53 55 64 66 67 69 70 75 87 89 93 94 97 99 106 108 111 115 116 117 119 121 131 133 143 145 146 147 148 158 164 167 169 178 180 188 216 218 221 223,6,151,0,45426,945
9,1 3 7 10 47 53 55 56 66 69 74 76 85 87 89 94 96 98 99 100 102 103 105 124 126 127 134 147 150 160 161 162 167 169 170 178 186 195 199 200 202 208 211 217 218 227,5,156,0,47133,862
10,2 3 9 16 28 29 37 41 44 46 47 53 63 65 72 85 87 88 93 94 101 102 105 108 109 112 118 119 121 123 128 142 149 158 161 164 165 167 170 178 180 183 214 217 219 221,2,158,0,45208,816
11,2 6 8 10 34 39 42 46 55 64 66 67 72 74 85 88 89 90 92 95 96 101 102 104 107 112 116 121 122 125 126 128 132 143 149 151 160 166 170 180 183 197 199 212 216 222,4,162,0,46145,796
12,7 9 10 29 34 45 46 47 56 64 65 66 69 73 85 86 89 100 109 110 116 117 118 124 126 128 130 131 135 143 144 145 150 159 160 163 164 170 179 199 203 205 208 209 216 218,2,164,0,47052,796
13,6 28 31 37 45 46 72 75 87 88 94 96 97 98 101 104 105 107 110 111 114 116 118 121 129 130 138 141 143 146 147 149 150 158 161 166 167 179 180 186 189 206 218 219 224 225,5,169,0,46691,708
14,0 5 11 28 29 37 45 55 67 86 88 89 92 94 96 99 101 105 108 109 111 115 118 120 122 124 126 129 140 143 147 148 151 159 165 166 180 186 188 189 192 202 205 211 217 221,1,170,0,47567,868
15,8 11 12 18 28 46 47 50 53 55 56 65 66 68 75 99 100 103 109 111 114 116 117 118 125 127 132 142 144 145 149 150 158 162 164 178 180 183 196 199 202 204 208 215 217 226,6,176,0,46486,868
16,6 16 18 36 45 50 64 65 69 85 87 89 90 91 92 93 97 99 101 102 118 122 124 127 128 129 130 131 142 146 158 160 167 168 171 173 186 192 196 199 208 210 217 219 222 227,2,178,0,43955,803
17,0 6 7 8 11 28 36 46 52 68 85 92 98 100 101 104 105 108 109 110 117 122 124 128 129 132 134 135 138 143 146 148 160 164 167 169 179 180 183 188 199 215 217 219 222 227,1,179,0,47732,669
18,6 7 9 13 15 18 28 29 31 45 47 65 82 85 86 87 89 97 98 103 104 107 108 116 119 123 124 127 133 142 145 146 147 154 158 160 164 178 180 186 195 197 199 202 216 222,2,181,0,47201,646
19,9 11 28 36 37 44 45 46 66 68 71 72 75 76 86 94 97 99 100 102 103 107 108 110 113 116 117 119 121 129 142 143 146 147 152 160 164 167 170 180 183 188 202 220 225 226,1,182,0,46850,741
20,3 4 6 7 8 9 15 28 29 46 63 69 74 85 86 88 91 95 102 103 105 107 109 110 111 112 116 123 129 133 140 147 149 160 180 183 189 195 199 202 209 216 217 218 219 221,1,183,0,46507,1063
21,6 7 10 28 29 36 48 53 63 64 67 86 88 91 100 101 102 107 108 109 112 115 119 121 123 129 130 145 146 148 149 159 161 164 165 167 180 181 196 197 199 202 215 217 222 227,0,183,0,45294,1087
22,1 8 9 10 11 12 18 28 29 34 45 47 63 72 74 83 89 92 101 102 104 107 115 116 117 118 119 123 130 142 149 151 159 160 161 177 181 187 194 200 215 216 217 218 226 227,3,186,0,44365,991
23,8 9 12 18 25 29 34 36 38 47 52 53 66 68 81 85 86 87 89 90 98 99 100 102 107 108 109 114 117 120 128 129 132 133 147 180 186 199 204 205 208 209 212 215 217 219,2,188,0,49127,1002
24,0 8 9 12 13 28 31 37 50 53 56 66 67 68 69 75 89 90 94 101 103 107 108 110 112 117 120 128 129 130 148 151 159 161 163 170 181 183 188 196 197 204 208 216 217 219,0,188,0,46840,1152
25,8 9 10 12 31 48 65 73 75 89 101 102 103 108 109 111 113 115 116 117 120 121 122 126 128 129 130 142 146 159 166 170 180 183 184 186 197 199 205 210 216 217 218 220 221 227,1,189,0,46306,1170
26,5 6 9 12 16 28 37 45 66 72 76 88 100 101 102 105 108 109 115 119 121 122 123 127 128 142 146 148 150 151 162 168 178 181 183 188 189 197 199 200 202 208 209 215 218 219,0,189,0,45596,860
27,9 10 28 29 30 45 46 47 55 56 62 66 67 68 71 73 74 75 86 87 88 90 94 99 106 107 114 120 121 123 125 127 128 129 142 158 159 167 178 179 180 209 210 216 218 224,2,191,0,46609,1057
28,11 12 28 45 53 55 56 65 67 69 75 85 86 89 90 91 92 95 99 100 101 107 120 126 128 133 135 142 143 144 146 148 159 160 162 169 170 178 179 181 183 195 196 199 217 227,0,191,0,47112,1005
29,6 7 10 17 18 29 31 45 48 65 72 74 86 87 93 97 98 100 103 106 107 111 114 118 119 123 130 133 142 144 146 149 151 169 170 178 181 186 196 197 200 220 221 223 226 227,0,191,0,44515,1000
30,7 8 9 12 18 29 37 45 47 49 53 66 69 86 88 89 96 100 101 102 104 105 106 108 109 112 115 118 120 122 127 128 129 132 138 149 151 159 161 162 163 178 186 197 217 218,0,191,0,47629,1110
31,14 18 37 45 47 65 66 71 72 75 85 88 90 91 92 93 99 102 104 106 107 108 109 115 117 119 121 126 141 144 145 146 147 148 159 162 167 168 169 180 186 189 198 205 216 217,1,192,0,47643,1178
32,0 6 11 13 15 17 24 25 37 47 48 56 72 76 78 90 92 94 98 100 104 107 108 109 114 118 119 126 128 130 139 140 144 146 147 149 151 164 178 180 189 202 208 213 216 219,4,196,0,46103,991
33,7 11 28 45 48 50 64 65 74 86 89 92 95 97 100 102 104 109 110 112 116 117 118 119 122 129 130 131 135 144 145 146 159 178 179 181 186 189 199 202 205 214 217 220 223 225,0,196,0,46653,1222
34,2 8 9 28 46 53 66 67 73 74 89 95 100 102 103 104 105 106 108 109 116 117 119 120 125 126 128 129 138 146 147 148 152 159 162 165 168 179 181 186 191 200 208 216 217 218,1,197,0,48854,1162
35,8 9 45 46 48 50 53 66 67 69 72 81 89 91 93 94 95 104 105 106 107 114 115 116 124 131 138 142 143 149 153 169 178 183 185 197 198 199 200 202 210 211 219 222 226 227,2,199,0,48296,1027
36,7 9 28 34 46 55 56 64 66 67 69 74 85 86 91 95 97 98 100 101 102 105 106 110 117 119 122 128 130 131 144 146 148 149 154 160 161 164 165 168 173 209 216 218 220 223,0,199,0,46183,1283
37,7 8 9 16 18 46 47 55 66 69 84 85 86 87 90 93 103 105 107 108 109 112 115 116 121 123 126 127 128 129 143 147 159 160 164 165 167 179 184 196 197 205 208 215 218 223,0,199,0,46219,974
38,6 7 8 10 16 28 34 44 45 47 56 65 89 94 96 97 98 102 103 108 110 112 113 114 116 117 122 126 127 130 132 133 143 147 148 151 158 159 161 199 211 214 217 221 222 223,0,199,0,47260,1071
39,6 8 9 18 26 31 36 46 48 49 50 53 56 63 65 69 74 86 87 92 94 99 103 104 109 112 113 121 123 124 127 130 135 142 146 148 151 180 189 197 199 202 208 216 218 219,0,199,0,44707,1114
40,1 4 7 8 9 10 19 29 34 53 54 60 63 66 67 68 71 75 86 87 90 93 94 99 101 103 108 109 116 117 118 124 125 129 131 142 144 150 177 179 181 197 216 219 221 224,1,200,0,46339,1033
41,6 9 10 18 19 48 55 64 65 66 67 70 73 85 86 89 90 91 98 103 108 111 115 118 121 123 126 127 130 140 142 143 148 149 150 157 159 160 170 181 213 215 217 221 225 226,1,201,0,44927,1159
42,7 8 9 10 12 27 28 46 47 70 85 87 88 89 92 93 96 105 106 109 112 115 118 121 122 124 125 127 128 129 145 147 159 162 165 166 167 170 179 180 196 199 202 217 218 225,0,201,0,47617,1318
43,4 5 7 8 9 10 11 12 13 27 28 34 54 64 67 68 69 87 91 95 96 102 106 115 117 119 120 124 130 131 144 145 148 151 161 179 186 192 194 197 198 200 209 219 220 227,0,201,0,46612,941
44,6 7 29 47 48 54 55 64 66 70 71 86 91 94 96 97 98 99 100 101 103 106 107 111 116 119 122 123 125 129 131 132 143 144 145 147 162 175 178 179 183 188 200 205 210 224,1,202,0,47268,978
45,4 6 7 10 12 17 27 29 59 63 65 66 69 83 85 89 91 92 94 95 97 98 99 101 103 104 111 116 117 125 126 128 129 138 149 151 153 160 166 170 180 189 199 217 218 219,1,203,0,47581,1188
46,7 8 10 18 25 45 48 55 66 74 83 84 90 98 100 102 103 105 106 107 108 116 119 122 125 126 128 129 130 131 140 143 144 149 151 160 166 168 173 180 183 187 199 200 216 223,0,203,0,46577,1226
50,4 5 7 10 18 26 29 37 44 50 53 66 75 82 84 86 87 91 92 95 96 102 104 105 108 109 111 121 131 135 145 147 149 150 154 161 162 164 169 170 178 183 202 217 222 223,0,203,0,45372,1044
51,7 8 9 10 17 18 26 28 29 45 46 63 67 89 92 94 98 99 100 101 102 114 115 116 117 123 127 130 141 143 145 149 160 162 168 195 196 198 199 210 216 217 218 222 223 227,0,203,0,47120,1171
52,7 10 26 36 48 53 55 56 63 75 79 86 88 90 91 93 96 98 109 111 113 115 116 123 124 130 131 147 148 150 151 161 169 178 180 181 185 186 187 198 199 209 218 219 225 227,1,204,0,44752,1136
53,17 19 27 31 37 46 47 48 56 63 65 66 75 87 89 93 103 105 106 108 111 114 117 119 121 126 128 129 142 144 145 147 160 161 163 164 171 178 179 202 206 207 218 220 222 226,1,205,0,44984,945
54,1 6 8 9 28 53 55 56 59 67 69 75 85 88 89 96 102 104 106 115 117 118 119 120 121 125 126 129 140 144 146 148 149 157 159 170 172 181 188 189 197 199 208 215 217 223,1,206,0,47324,1075
55,7 8 10 11 17 28 31 46 48 56 57 64 66 68 74 82 86 87 88 89 92 94 104 108 110 115 117 120 122 123 128 129 132 133 135 139 143 148 160 166 169 170 181 218 222 227,1,207,0,46636,1224
56,6 7 9 11 12 13 46 47 48 55 56 64 65 66 68 69 75 87 88 97 101 103 107 108 109 112 117 124 125 127 144 145 147 148 159 161 180 188 197 199 205 208 214 217 220 227,0,207,0,46375,1023
57,8 9 10 12 26 37 47 48 50 52 53 55 65 66 82 84 88 91 94 101 102 106 107 108 113 117 118 119 120 121 126 131 140 144 146 150 151 159 160 164 165 199 208 217 219 225,0,207,0,46187,1216
