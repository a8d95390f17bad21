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
