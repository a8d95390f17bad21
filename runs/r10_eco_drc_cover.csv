seed,windows,new_windows,union_windows,violations,stock_markers,seconds
0,5 7 12 28 34 36 37 56 60 66 69 74 87 88 92 94 103 104 105 106 108 110 116 119 125 126 127 145 148 151 152 164 167 168 169 170 177 179 180 197 199 202 220 221 222 227,46,46,0,46324,885
2,7 10 11 16 29 37 45 47 48 50 53 56 63 64 65 89 90 91 94 96 99 100 102 105 107 114 115 118 120 124 131 140 144 145 149 158 161 165 198 200 216 217 218 219 221 223,39,85,0,46638,830
3,2 6 12 15 28 37 44 45 46 47 53 54 56 84 85 86 88 89 100 101 104 107 109 110 113 115 116 117 118 119 120 121 122 130 132 140 145 148 164 168 176 179 180 181 208 223,20,105,0,47023,810
4,0 6 9 10 17 27 28 45 56 66 72 86 91 95 97 100 101 104 105 108 112 115 121 123 127 129 130 142 143 145 148 149 150 159 160 180 181 186 189 190 199 205 209 221 222 227,20,125,0,45893,852
5,6 8 10 28 37 48 49 53 56 66 74 75 87 88 91 92 97 98 100 102 104 108 111 114 115 117 118 121 123 129 130 132 135 142 148 150 159 164 170 178 180 186 197 199 217 227,7,132,0,46502,866
6,7 8 9 28 31 35 37 46 47 48 49 64 65 66 75 76 88 89 91 97 104 106 109 111 115 116 118 119 122 124 129 130 132 147 148 159 161 162 168 170 171 181 183 199 216 222,7,139,0,47761,838
7,5 7 8 9 10 25 26 29 45 63 64 66 70 82 85 86 89 92 94 99 100 101 102 103 104 105 111 112 115 119 123 125 143 144 148 158 160 163 168 181 183 189 198 199 202 214,6,145,0,46760,753
8,6 10 31 34 35 36 53 55 64 66 67 69 70 75 87 89 93 94 97 99 106 108 111 115 116 117 119 121 131 133 143 145 146 147 148 158 164 167 169 178 180 188 216 218 221 223,6,151,0,45475,831
9,1 3 7 10 47 53 55 56 66 69 74 76 85 87 89 94 96 98 99 100 102 103 105 124 125 126 127 134 147 150 160 161 162 167 169 170 178 186 195 200 202 208 211 217 218 227,5,156,0,47203,1304
10,2 3 9 16 28 29 37 41 44 46 47 53 63 65 72 85 87 88 93 94 101 102 105 108 109 112 118 119 121 123 128 142 149 158 161 164 165 167 170 178 180 183 214 217 219 221,2,158,0,45255,1020
11,2 6 8 10 34 39 42 46 55 64 66 67 72 74 85 88 89 90 92 95 96 101 104 106 107 112 116 121 122 125 126 128 132 143 149 151 160 166 170 180 183 197 199 212 216 222,4,162,0,46460,1143
12,7 9 10 29 34 45 46 47 56 64 65 66 69 73 85 86 89 100 109 110 116 117 118 124 126 128 130 131 135 143 144 145 150 159 160 163 164 170 179 199 203 205 208 209 216 218,2,164,0,47101,1118
13,6 28 31 37 45 46 72 75 87 88 94 96 97 98 101 104 105 107 110 111 114 116 118 121 129 130 138 141 143 146 147 149 150 158 161 166 167 179 180 186 189 206 218 219 224 225,5,169,0,46725,1050
21,6 7 10 28 29 36 48 53 63 64 67 86 88 91 100 101 102 107 108 109 112 115 119 121 123 129 130 145 146 148 149 159 161 164 165 167 180 181 196 197 199 202 215 217 222 227,2,171,0,45339,1072
22,1 8 9 10 11 12 18 28 29 34 45 47 63 72 74 83 89 92 101 102 104 107 115 116 117 118 119 123 130 142 143 149 151 159 160 161 177 181 187 194 200 216 217 218 226 227,5,176,0,45021,1026
23,8 9 12 18 25 29 34 36 38 47 52 53 66 68 81 85 86 87 89 90 98 99 100 102 107 108 109 114 117 120 128 129 132 133 147 180 186 199 204 205 208 209 212 215 217 219,5,181,0,49165,959
base,13 154 173,3,184,0,,
