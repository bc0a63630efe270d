run,id,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell count,area um2
1,synth-1,lsu_slice,synthesis,,,,,,30693,4373.2
2,synth-1,lsu_frontend,synthesis,,,,,,30067,4137.3
3,synth-1,tarland_lsu,synthesis,,,,,,12802,1762.6
4,slice-pdn-1,lsu_slice,power grid (failed),,,,,,30693,4373.2
5,slice-place-1,lsu_slice,detailed placement (failed),-0.148,-2.680,,,,37736,
6,frontend-place-1,lsu_frontend,placement,-0.045,-1.306,-0.001,0,,33527,4446.5
7,slice-place-2,lsu_slice,placement (congestion estimate stopped),-0.016,,0.033,,,,
8,frontend-place-2,lsu_frontend,placement,0.004,0.000,0.000,0,,35434,4589.0
9,slice-place-3,lsu_slice,placement,0.000,0.000,0.033,17771,,37066,5029.9
10,slice-place-4,lsu_slice,placement,-0.067,-10.583,0.034,56461,,37938,5174.2
11,slice-place-5,lsu_slice,placement,-0.080,-15.016,0.033,35001,,37244,5059.9
12,frontend-place-3,lsu_frontend,placement,0.006,0.000,-0.001,0,,35848,4625.3
13,top-place-1,tarland_lsu,detailed placement (failed),,,,,,,
14,top-place-1,tarland_lsu,placement,0.048,0.000,0.010,61878,,13482,1989.8
15,top-place-2,tarland_lsu,placement,-0.347,-4.691,0.013,4020,,13315,1973.3
16,top-place-2,tarland_lsu,placement (trial at 8 threads),0.005,0.000,0.015,3073,,13096,1940.5
17,place-final,lsu_slice,placement,-0.002,-0.003,0.033,15484,,36262,4938.9
18,place-final,lsu_frontend,placement,0.014,0.000,0.000,0,,35729,4615.3
19,place-final,tarland_lsu,placement,-0.033,-0.033,0.006,2478,,13076,1948.2
20,revb-grid-1,lsu_slice,power grid (revision B),,,,,,30923,4265.9
21,revb-grid-1,lsu_frontend,power grid (revision B),,,,,,38221,4769.9
22,slice-place-4,lsu_slice,placement (gap closed trial),-0.017,-0.235,0.032,17868,,37470,5098.1
23,flow-1,lsu_slice,placement (scan enable at the mission clock),-0.379,-774.350,0.001,21640,,37104,5461.2
24,flow-1,lsu_frontend,placement (scan enable at the mission clock),-0.280,-746.339,0.000,0,,36125,5077.9
25,flow-1,lsu_slice,placement,0.004,0.000,-0.005,24715,,37198,5453.6
26,flow-1,lsu_slice,placement (broadcast split trial),-0.001,-0.001,-0.005,33938,,37874,5530.5
27,flow-1,lsu_frontend,placement,0.005,0.000,-0.001,0,,35992,5016.7
28,flow-1,lsu_frontend,clock tree (failed at the hold buffer limit),-0.212,,-0.042,,,,
29,flow-1,lsu_frontend,clock tree,-0.037,-0.707,0.004,,,,
30,flow-1,lsu_slice,clock tree (gate copies),-0.214,-6.335,0.004,,,,
31,flow-1,lsu_frontend,clock tree (gate copies),-0.080,-2.732,0.003,,,,
32,flow-1,lsu_slice,global route (before repair),-0.326,,-0.052,29514,,,
33,flow-1,lsu_frontend,global route (before repair),-0.146,,-0.005,3393,,,
34,flow-2,lsu_slice,detailed route and extraction (four rounds),-0.437,-126.971,-0.056,29514,12305,42682,
35,flow-2,lsu_frontend,detailed route and extraction (four rounds),-0.170,-8.802,-0.003,3393,19044,41753,
36,flow-2,tarland_lsu,placement,-0.227,-84.892,-0.023,,,13874,2281.0
37,flow-2,tarland_lsu,clock tree (partitions hung by arrival),-0.415,-193.267,-0.099,,,,
38,flow-2,tarland_lsu,detailed route and extraction (six rounds),-0.542,-326.963,-0.216,0,6,19380,
39,signoff-1,lsu_slice,full sign-off on the routed slice of flow-2,-0.437,-115.5,-0.037,,,,
40,signoff-1,lsu_frontend,full sign-off on the routed front end of flow-2,-0.170,-4.523,-0.004,,,,
41,signoff-1,tarland_lsu,full sign-off on the routed top of flow-2 (drc ended by the out-of-memory killer),-0.542,-322.6,-0.100,,,,
42,signoff-1,all levels,flat timing at SS and FF in func,-0.542,-789.637,-0.100,,,231884,
43,outline-1,lsu_slice,placement (96.48 um row),-0.016,-0.273,0.000,20583,,37340,5499.2
44,outline-1,lsu_slice,placement (row-set builder per SRAM pair trial),-0.005,-0.025,-0.003,27525,,39231,5754.1
45,outline-1,lsu_slice,global route of row 43's placement (M6 derated 5%),,,,5122,,,
46,outline-1,lsu_frontend,placement (96.48 um row),-0.002,-0.002,-0.001,0,,36158,5088.5
47,outline-1,lsu_frontend,placement (logic that drives nothing removed),0.006,0.000,-0.001,0,,33099,4766.5
48,flow-3,lsu_slice,placement,-0.125,-29.602,-0.004,6360,,33336,5262.1
49,flow-3,lsu_frontend,placement,-0.003,-0.003,-0.001,0,,31776,4693.2
50,flow-3,lsu_slice,clock tree,-0.337,-52.728,0.003,,,,
51,flow-3,lsu_frontend,clock tree,-0.039,-0.433,0.003,,,,
52,flow-3,lsu_slice,global route (before repair),-0.456,-116.866,-0.078,10673,,,
53,flow-3,lsu_frontend,global route (before repair),-0.071,-1.747,-0.002,1096,,,
54,flow-3,lsu_slice,placement (read-pointer copies trial),-0.151,-39.843,-0.004,8390,,33616,5260.6
55,flow-3,lsu_slice,global route (before repair; second pass),-0.418,-109.027,-0.067,10644,,,
56,flow-3,tarland_lsu,global placement (diverged: GPL-0305),,,,,,,
57,flow-4,lsu_slice,placement,-0.125,-29.602,-0.004,6360,,33336,5262.1
58,flow-4,lsu_frontend,placement (RTL 97c7a6f),-0.000,-0.000,-0.001,0,,31492,4659.4
59,flow-4,lsu_slice,clock tree (SRAMs hung within 60 um),-0.180,-44.031,0.004,,,,
60,flow-4,lsu_frontend,clock tree (HB hold cells),-0.018,-0.133,0.001,,,,
61,flow-4,lsu_slice,global route (before repair),-0.538,-101.661,-0.128,6645,,,
62,flow-4,lsu_frontend,global route (before repair),-0.039,-0.603,-0.002,0,,,
63,flow-4,lsu_frontend,detailed route (4 capped rounds; extracted),-0.036,-0.656,-0.003,,48,,
64,flow-4,lsu_slice,placement (rows held in the serializer trial),-0.067,-17.249,-0.006,10952,,36021,5445.1
65,flow-4,lsu_slice,placement (one compare per lane trial),-0.208,-52.253,-0.005,24295,,33228,5147.6
66,flow-4,lsu_slice,placement (middle at 50% density trial),-0.241,-59.948,-0.005,11075,,33425,5233.7
67,flow-4,lsu_slice,placement (no kept repairs trial),-0.508,-120.582,0.000,5806,,30379,5060.5
68,flow-4,tarland_lsu,placement (west region 35.424 um),-0.251,-0.508,-0.030,15905,,17908,2809.5
69,flow-4,tarland_lsu,clock tree (stopped: DPL-0036),,,,,,,
70,revb-grid-2,lsu_slice,power grid (revision B),,,,,,26856,3970.1
71,revb-grid-2,lsu_frontend,power grid (revision B),,,,,,35583,4523.4
72,revb-grid-2,tarland_lsu,power grid (revision B; stand-in partition views),,,,,,11494,1703.3
73,flow-5,lsu_frontend,placement,0.005,0.000,-0.001,0,,31318,4639.1
74,flow-5,lsu_frontend,clock tree,0.010,0.000,0.004,,,,
75,flow-5,lsu_frontend,global route,-0.015,-0.184,-0.001,0,,,
76,flow-5,lsu_frontend,detailed route (four capped rounds),,,,,13,,
77,flow-5,lsu_frontend,ECO and final (two routing passes),-0.024,-0.252,0.005,,0,34340,
78,signoff-4,lsu_frontend,sign-off of flow-5,-0.024,-0.252,0.004,,0,,5075.9
79,slice-place-5,lsu_slice,placement (reference at 4b10e93),-0.133,-31.288,-0.004,6131,,33292,5244.8
80,slice-place-5,lsu_slice,global route (reference at 4b10e93),-0.354,-65.563,-0.023,6257,,,
81,slice-place-5,lsu_slice,placement (row-set builder per SRAM pair),-0.186,-41.847,-0.003,1702,,34127,5347.3
82,slice-place-5,lsu_slice,global route (row-set builder per SRAM pair),-0.377,-78.851,-0.022,2082,,,
83,slice-place-5,lsu_slice,placement (9.72 um west column trial),-0.251,-56.671,-0.003,4836,,34461,5430.9
84,slice-place-5,lsu_slice,placement (head pointer copies),-0.003,-0.007,-0.004,1408,,34636,5399.8
85,slice-place-5,lsu_slice,global route (head pointer copies),-0.267,-43.042,-0.013,1697,,,
86,top-place-3,tarland_lsu,placement,0.112,0.000,-0.031,0,,16297,2780.5
87,top-place-3,tarland_lsu,clock tree,0.029,0.000,0.004,,,18552,3152.8
88,top-place-3,tarland_lsu,global route,0.002,0.000,-0.044,0,,18552,3152.8
89,flow-6,lsu_frontend,placement (RTL 8c43c43),0.002,0.000,-0.001,0,,33923,4832.2
90,flow-6,lsu_frontend,clock tree,0.003,0.000,0.004,,,,
91,flow-6,lsu_frontend,global route,-0.015,-0.066,-0.001,0,,,
92,flow-6,lsu_frontend,ECO and final (one routing pass),-0.013,-0.130,0.005,,0,37378,
93,signoff-6,lsu_frontend,sign-off of flow-6 (recorded),-0.013,-0.130,0.004,,0,,5312.8
94,slice-place-6,lsu_slice,placement (reference at f627823),-0.003,-0.007,-0.004,1416,,34636,5399.8
95,slice-place-6,lsu_slice,placement (A: broadcast and slice_id pins out of global placement),-0.002,-0.002,-0.005,7301,,34608,5339.3
96,slice-place-6,lsu_slice,placement (B: edge columns closed in global placement),-0.054,-8.860,-0.001,1875,,34728,5432.5
97,slice-place-6,lsu_slice,placement (C: B and pin nets held),-0.054,-8.860,-0.001,1740,,34707,5427.3
98,slice-place-6,lsu_slice,placement (D: ports buffered before global placement),-0.020,-1.837,-0.006,2530,,34055,5116.0
99,slice-place-6,lsu_slice,placement (E: port buffers fixed beside their pins),-0.007,-0.068,-0.005,2318,,34756,5204.9
100,slice-place-6,lsu_slice,placement (F: E and slice_id mid-edge),-0.004,-0.011,-0.006,2320,,34824,5222.0
101,slice-place-6,lsu_slice,placement (G: band ends at 30% density; 5 threads),-0.004,-0.026,-0.006,1793,,34468,5391.6
102,slice-place-6,lsu_slice,placement (H: E and G; 5 threads),-0.021,-0.021,-0.006,2237,,34295,5150.1
103,flow-7,lsu_frontend,placement,0.002,0.000,-0.001,0,,33923,4832.2
104,flow-7,lsu_frontend,clock tree,0.003,0.000,0.004,,,,
105,flow-7,lsu_frontend,global route,-0.013,-0.050,-0.001,0,,,
106,flow-7,lsu_frontend,ECO and final (30 ps repair margin),0.018,0.000,0.005,,0,37382,
107,signoff-7,lsu_frontend,sign-off of flow-7 (recorded; SIGNOFF PASS),0.015,0.000,0.004,,0,,5314.6
108,flow-7,lsu_slice,placement,-0.003,-0.007,-0.004,1416,,34636,5399.8
109,flow-7,lsu_slice,clock tree,-0.116,-27.119,0.004,,,,
110,flow-7,lsu_slice,global route,-0.432,-45.307,-0.032,1672,,,
111,flow-7,tarland_lsu,placement,0.087,0.000,-0.037,0,,16388,2795.4
112,flow-7,tarland_lsu,clock tree,0.012,0.000,0.003,,,,
113,flow-7,tarland_lsu,global route,-0.050,-0.052,-0.033,27105,,,
114,slice-place-7,lsu_slice,placement (trial C: FIFO held in a strip),-0.100,-10.184,-0.004,26894,,34671,5411.1
115,slice-place-7,lsu_slice,placement (trial D: wider strip margin),-0.082,-7.448,-0.004,28880,,34719,5421.2
116,slice-place-7,lsu_slice,placement (trial E: lane split's fields in the southern band),-0.001,-0.001,-0.002,577,,34814,5415.4
117,flow-8,lsu_slice,placement,-0.001,-0.001,-0.002,577,,34814,5415.4
118,flow-8,lsu_slice,clock tree,-0.167,-23.870,0.004,,,,
119,flow-8,lsu_slice,global route,-0.290,-59.186,-0.026,785,,,
120,flow-8,lsu_slice,detailed route (three capped rounds),-0.375,-93.647,-0.038,,1196,,
121,flow-8,tarland_lsu,placement,-0.089,-0.166,-0.023,0,,16409,2798.8
122,flow-8,tarland_lsu,clock tree,-0.251,-0.444,0.003,,,,
123,flow-8,tarland_lsu,global route,-0.274,-0.576,-0.028,0,,,
124,flow-8,tarland_lsu,ECO and final (early partition views),-0.209,-0.396,0.001,,1,18279,
125,flow-8,lsu_frontend,placement,0.002,0.000,-0.049,0,,34461,4934.1
126,flow-8,lsu_frontend,clock tree,0.008,0.000,0.002,,,,
127,flow-8,lsu_frontend,global route,-0.027,-0.081,-0.043,0,,,
128,flow-8,lsu_frontend,ECO (second routing pass),-0.345,-10.645,-0.002,,4564,,
129,flow-9,lsu_slice,clock tree,-0.113,-15.748,0.004,,,,
130,flow-9,lsu_slice,global route,-0.211,-49.898,-0.023,772,,,
131,flow-9,lsu_slice,detailed route (three capped rounds),-0.309,-82.546,-0.021,,1696,,
132,flow-9 trial A,lsu_slice,global route (gate copies balanced together),-0.207,-53.334,-0.028,737,,,
133,flow-9,tarland_lsu,placement,0.091,0.000,-0.024,0,,16438,2803.2
134,flow-9,tarland_lsu,clock tree,-0.048,-0.060,0.004,,,,
135,flow-9,tarland_lsu,global route,-0.055,-0.334,-0.027,0,,,
136,flow-9,tarland_lsu,ECO and final (early partition views),-0.067,-0.126,-0.021,,0,18465,
137,flow-9,lsu_frontend,ECO (first routing pass),-0.005,-0.015,-0.007,995,1325,,
138,flow-9,lsu_slice,ECO and final (third routing pass),-0.197,-51.497,-0.011,1108,125,38909,
139,flow-9,lsu_frontend,ECO and final (third routing pass),-0.005,-0.015,-0.006,995,1432,39636,
140,serializer-1 trial 1,lsu_slice,placement (select tree),-0.085,-14.922,-0.004,,,34575,5315.4
141,serializer-1 trial 1,lsu_slice,global route (select tree),-0.254,-58.270,-0.050,114,,,
142,serializer-1 trial 2,lsu_slice,placement (select tree and bitwise last-group test),0.001,0.000,-0.004,,,38891,5869.6
143,serializer-1 trial 2,lsu_slice,global route (select tree and bitwise last-group test),-0.227,-32.789,-0.094,27029,,,
144,flow-10,lsu_slice,placement (serializer-1 trial 3: select tree and split lanes),-0.074,-2.321,-0.005,,,36253,5609.1
145,flow-10,lsu_slice,global route,-0.233,-17.335,-0.043,320,,,
146,flow-10,lsu_slice,detailed route (three capped rounds),-0.255,-21.233,-0.027,,189,,
147,flow-10,lsu_slice,ECO and final (second routing pass),-0.129,-5.389,-0.006,371,0,39902,
148,flow-10,lsu_frontend,global route,-0.035,-0.094,-0.006,0,,,
149,flow-10,lsu_frontend,ECO and final (first version of the ECO stage),-0.017,-0.066,0.005,0,0,38512,
150,flow-10,lsu_frontend,ECO and final (second routing pass and SLVT swaps),0.005,0.000,0.005,0,0,38512,
151,flow-10,tarland_lsu,ECO and final (early partition views),-0.022,-0.023,-0.014,0,0,18501,
152,flow-11,lsu_slice,placement (supply pins over the SRAMs; feedthrough taps; tie split),-0.074,-2.320,-0.005,145,,36536,5585.0
153,flow-11,lsu_slice,global route,-0.195,-11.342,-0.028,299,,,
154,flow-11,lsu_slice,ECO and final (80 um wire limit; 437 SLVT swaps),-0.066,-6.731,-0.018,338,0,41676,
155,flow-11,lsu_frontend,ECO and final (collector delay cells at their loads; second pass BUFx4 on col_valid),0.009,0.000,0.004,0,0,38548,
156,flow-11,tarland_lsu,placement (density 0.55; outline 916.002 um),-0.012,-0.180,-0.011,0,,16877,2868.2
157,flow-11,tarland_lsu,ECO and final (early partition views),0.009,0.000,-0.026,166,0,19526,
158,flow-12,lsu_frontend,ECO and resize stages and final (far sink on its leaf input),0.008,0.000,0.005,0,0,38554,
159,flow-12,lsu_slice,resize stage with full repair (stopped in its third routing pass),-0.221,-18.006,0.002,,6000,,
160,flow-12,lsu_slice,ECO and hold-only resize stages and final,-0.086,-5.387,0.004,358,0,41781,
161,flow-12,tarland_lsu,placement (partition grid halo 0.1 um),-0.012,-0.180,-0.011,0,,16877,2868.2
162,flow-13,lsu_slice,placement with channel repeaters (stopped in detailed routing),-0.001,-0.001,-0.005,860,,36325,5547.4
163,flow-13,lsu_slice,global route with channel repeaters (stopped in detailed routing),-0.447,-17.147,-0.081,1138,,,
164,flow-13,lsu_slice,placement (a gate per share of the serializer's lanes),0.008,0.000,-0.005,84,,35884,5545.0
165,flow-13,lsu_slice,global route after the tree,-0.156,-8.594,-0.055,212,,,
166,flow-13,lsu_slice,ECO and resize stages and final (straightened feedthroughs),-0.143,-12.036,0.000,265,0,42014,
167,flow-12,tarland_lsu,ECO and resize stages and final (routed partition views),0.013,0.000,0.005,333,0,19247,
168,flow-13,tarland_lsu,placement,0.009,0.000,0.000,0,,16859,2866.8
169,flow-13,tarland_lsu,ECO and resize stages and final (far registers on nearer leaves; rst_n hold timed),-0.145,-0.172,0.002,0,0,18939,
170,flow-14,lsu_slice,global route after the tree (full test as count == 4; 184.248 um outline; stopped),-0.467,-7.587,-0.018,151,,,
171,flow-14,lsu_slice,placement (FIFO slot gates on registers),-0.046,-1.324,-0.006,121,,35959,5534.8
172,flow-14,lsu_slice,global route after the tree,-0.551,-19.727,-0.067,276,,,
173,flow-14,lsu_slice,ECO and resize stages and final (feedthroughs spared by hold repair and sized),-0.094,-14.604,-0.005,359,0,41844,
174,flow-14,tarland_lsu,placement,-0.002,-0.003,-0.041,0,,16781,2854.4
175,flow-14,tarland_lsu,ECO and resize stages and final (root chain spread),-0.085,-0.085,0.000,0,0,18714,
176,revb-flow-1,lsu_frontend,placement (revision B),0.004,0.000,-0.049,0,,33836,4877.9
177,revb-flow-1,lsu_frontend,ECO stage (revision B; stopped in the resize stage),-0.056,-0.414,0.001,743,990,,
178,revb-flow-1,lsu_slice,placement (revision B; stopped),-0.045,-1.158,-0.005,1882,,35945,5538.8
179,flow-15,lsu_frontend,global route after the tree (coalescer key by a select tree; stopped in detailed route),-0.077,-51.008,-0.006,,,,
180,flow-15,lsu_frontend,placement (coalescer starting at the lowest global lane),0.000,0.000,-0.049,0,,35453,4968.4
181,flow-15,lsu_frontend,global route after the tree,-0.023,-1.038,0.001,0,,,
182,flow-15,lsu_frontend,ECO and resize stages and final,0.022,0.000,0.003,3,0,39894,
183,flow-15,lsu_frontend,resize stage with a 10 ps hold margin (first routing pass; stopped),-0.020,-0.119,0.006,,0,,
184,flow-15,lsu_slice,placement (inputs of flow-14),-0.046,-1.324,-0.006,121,,35959,5534.8
185,flow-15,lsu_slice,ECO and resize stages and final (as flow-14),-0.094,-14.604,-0.005,359,0,41844,
186,flow-15,tarland_lsu,placement (register copy withdrawn in a core reset),-0.027,-0.789,-0.041,0,,16712,2857.8
187,flow-15,tarland_lsu,ECO stage (third routing pass; resize stage not finished),-0.090,-1.855,-0.066,0,1,,
188,flow-15,tarland_lsu,resize stage (first routing pass; later passes not finished),-0.023,-0.327,0.004,,1,,
189,flow-16,lsu_frontend,resize stage and final (input delay cells behind the collector's delay cells),0.013,0.000,0.003,,0,39904,
190,flow-16,lsu_slice,resize stage and final (same files as flow-15),-0.094,-14.604,-0.005,,0,41844,
191,flow-16,tarland_lsu,tree with the far clock gates hung (first form without their buffers; stopped in the ECO stage),-0.050,-0.659,0.002,0,,,
192,flow-16,tarland_lsu,global route after the tree,-0.195,-5.457,-0.034,0,,,
193,flow-16,tarland_lsu,ECO stage (first routing pass),-0.141,-3.948,-0.031,0,0,,
194,flow-16,tarland_lsu,resize stage and final,-0.047,-0.062,0.004,,0,18587,
