instance	clone	x	y	sinks
clkbuf_leaf_100__012706_	clkbuf_leaf_100__012706__clone	61.629	12.540	g_lane[0].u_lane/pad[0][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][15]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][8]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][15]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][8]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][7]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][7]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][29]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][29]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[9]$_DFF_P_/CLK
clkbuf_leaf_101__012706_	clkbuf_leaf_101__012706__clone	71.933	15.525	g_lane[0].u_lane/pad[0][0]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][4]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][0]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][20]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][30]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][4]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][18]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][3]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][18]$_DFF_P_/CLK g_lane[0].u_lane/pad[4][15]$_DFF_P_/CLK g_lane[0].u_lane/pad[5][15]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][19]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[0]$_DFF_P_/CLK
clkbuf_leaf_103__012706_	clkbuf_leaf_103__012706__clone	64.693	15.040	g_lane[0].u_lane/pad[0][18]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][15]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][4]$_DFF_P_/CLK
clkbuf_leaf_105__012706_	clkbuf_leaf_105__012706__clone	72.175	14.540	g_lane[0].u_lane/pad[0][19]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][25]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][18]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][19]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][25]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][29]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][15]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[4][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[4][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[5][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[5][8]$_DFF_P_/CLK
clkbuf_leaf_112__012705_	clkbuf_leaf_112__012705__clone	256.153	13.555	g_lane[1].u_lane/reorder_a_delay[0][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[16]$_DFF_P_/CLK
clkbuf_leaf_29__012705_	clkbuf_leaf_29__012705__clone	223.077	11.040	g_lane[1].u_lane/pad[2][15]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][17]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][35]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][9]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][11]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][15]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][17]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][37]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][9]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][10]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][11]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][17]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][11]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][13]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][16]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][3]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][4]$_DFF_P_/CLK g_lane[1].u_lane/pad[6][11]$_DFF_P_/CLK g_lane[1].u_lane/pad[6][13]$_DFF_P_/CLK g_lane[1].u_lane/pad[6][3]$_DFF_P_/CLK g_lane[1].u_lane/pad[6][4]$_DFF_P_/CLK
clkbuf_leaf_71__012706_	clkbuf_leaf_71__012706__clone	54.219	12.040	g_lane[0].u_lane/reorder_a_delay[0][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][10]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][8]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][8]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][8]$_DFF_P_/CLK
clkbuf_leaf_72__012705_	clkbuf_leaf_72__012705__clone	233.553	18.040	g_lane[1].u_lane/pad[0][12]$_DFF_P_/CLK g_lane[1].u_lane/pad[0][5]$_DFF_P_/CLK g_lane[1].u_lane/pad[0][7]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][13]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][3]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][9]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[14]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[9]$_DFF_P_/CLK
clkbuf_leaf_72__012706_	clkbuf_leaf_72__012706__clone	47.925	15.825	g_lane[0].u_lane/reorder_a_delay[0][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[0][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[0][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][17]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][17]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[17]$_DFF_P_/CLK
clkbuf_leaf_73__012705_	clkbuf_leaf_73__012705__clone	235.427	13.635	g_lane[1].u_lane/pad[1][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][35]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][35]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][35]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][35]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][35]$_DFF_P_/CLK
clkbuf_leaf_74__012705_	clkbuf_leaf_74__012705__clone	241.627	12.540	g_lane[1].u_lane/reorder_a_out[9]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[16]$_DFF_P_/CLK
clkbuf_leaf_75__012705_	clkbuf_leaf_75__012705__clone	241.775	12.540	g_lane[1].u_lane/reorder_a_delay[10][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][8]$_DFF_P_/CLK
clkbuf_leaf_77__012705_	clkbuf_leaf_77__012705__clone	243.865	12.040	g_lane[1].u_lane/reorder_a_delay[11][18]$_DFF_P_/CLK
clkbuf_leaf_77__012706_	clkbuf_leaf_77__012706__clone	58.485	11.540	g_lane[0].u_lane/reorder_a_delay[0][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[10][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][7]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][16]$_DFF_P_/CLK
clkbuf_leaf_78__012705_	clkbuf_leaf_78__012705__clone	246.837	13.635	g_lane[1].u_lane/reorder_a_delay[10][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][1]$_DFF_P_/CLK
clkbuf_leaf_79__012705_	clkbuf_leaf_79__012705__clone	245.431	12.040	g_lane[1].u_lane/reorder_b_delay[0][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][3]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][5]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][5]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[3]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[4]$_DFF_P_/CLK
clkbuf_leaf_81__012706_	clkbuf_leaf_81__012706__clone	58.593	12.040	g_lane[0].u_lane/reorder_b_delay[1][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][9]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][5]$_DFF_P_/CLK
clkbuf_leaf_82__012705_	clkbuf_leaf_82__012705__clone	251.657	12.555	g_lane[1].u_lane/reorder_a_delay[0][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][1]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][4]$_DFF_P_/CLK
clkbuf_leaf_83__012706_	clkbuf_leaf_83__012706__clone	57.891	18.715	g_lane[0].u_lane/reorder_a_delay[0][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][19]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][3]$_DFF_P_/CLK
clkbuf_leaf_85__012706_	clkbuf_leaf_85__012706__clone	58.701	23.535	g_lane[0].u_lane/reorder_a_delay[0][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][20]$_DFF_P_/CLK
clkbuf_leaf_88__012705_	clkbuf_leaf_88__012705__clone	240.519	34.335	g_lane[1].u_lane/reorder_a_out[23]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][28]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][32]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][23]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][28]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][32]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][23]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][28]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][32]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][28]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][32]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][23]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][28]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][32]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][23]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][28]$_DFF_P_/CLK
clkbuf_leaf_88__012706_	clkbuf_leaf_88__012706__clone	55.215	24.665	g_lane[0].u_lane/reorder_a_delay[0][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[10][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[10][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][20]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][35]$_DFF_P_/CLK
clkbuf_leaf_89__012705_	clkbuf_leaf_89__012705__clone	239.871	25.735	g_lane[1].u_lane/reorder_b_delay[0][24]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][24]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][36]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][24]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][36]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][24]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][36]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][24]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][33]$_DFF_P_/CLK
clkbuf_leaf_90__012705_	clkbuf_leaf_90__012705__clone	240.587	29.245	g_lane[1].u_lane/reorder_a_out[22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][27]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][27]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][27]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][26]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][27]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][32]$_DFF_P_/CLK
clkbuf_leaf_91__012705_	clkbuf_leaf_91__012705__clone	242.139	22.105	g_lane[1].u_lane/pad[0][2]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[36]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][36]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][36]$_DFF_P_/CLK
clkbuf_leaf_93__012706_	clkbuf_leaf_93__012706__clone	59.751	22.265	g_lane[0].u_lane/reorder_a_delay[3][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[20]$_DFF_P_/CLK
clkbuf_leaf_94__012705_	clkbuf_leaf_94__012705__clone	244.743	29.055	g_lane[1].u_lane/reorder_a_delay[0][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[10][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][27]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[27]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[32]$_DFF_P_/CLK
clkbuf_leaf_95__012705_	clkbuf_leaf_95__012705__clone	248.041	22.505	g_lane[1].u_lane/reorder_a_delay[10][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[24]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[25]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][24]$_DFF_P_/CLK
clkbuf_leaf_96__012705_	clkbuf_leaf_96__012705__clone	244.931	21.685	g_lane[1].u_lane/reorder_a_delay[0][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][31]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[35]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[2]$_DFF_P_/CLK
clkbuf_leaf_97__012705_	clkbuf_leaf_97__012705__clone	250.873	17.415	g_lane[1].u_lane/reorder_a_delay[11][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][2]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][2]$_DFF_P_/CLK
clkbuf_leaf_98__012706_	clkbuf_leaf_98__012706__clone	64.129	18.445	g_lane[0].u_lane/pad[0][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[10][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][19]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[29]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[4]$_DFF_P_/CLK
