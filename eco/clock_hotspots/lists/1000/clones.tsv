instance	clone	x	y	sinks
clkbuf_leaf_109__012705_	clkbuf_leaf_109__012705__clone	246.929	38.745	g_lane[1].u_lane/g_stage[1].delay[1][19]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[2][19]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[2][22]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[3][25]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[3][28]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[4][25]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[4][28]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[5][19]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[5][25]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[5][28]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[6][19]$_DFF_P_/CLK g_lane[1].u_lane/g_stage[1].delay[6][28]$_DFF_P_/CLK
clkbuf_leaf_125__012706_	clkbuf_leaf_125__012706__clone	63.383	30.245	g_lane[0].u_lane/reorder_b_delay[0][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][2]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][14]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][2]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][14]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][25]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][2]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][14]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][14]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][14]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[29]$_DFF_P_/CLK
clkbuf_leaf_126__012706_	clkbuf_leaf_126__012706__clone	63.261	24.075	g_lane[0].u_lane/reorder_b_delay[0][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][26]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][26]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[1]$_DFF_P_/CLK
clkbuf_leaf_127__012706_	clkbuf_leaf_127__012706__clone	65.301	19.485	g_lane[0].u_lane/pad[0][31]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[32]$_DFF_P_/CLK
clkbuf_leaf_132__012706_	clkbuf_leaf_132__012706__clone	74.321	11.540	g_lane[0].u_lane/pad[1][11]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][12]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][16]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][11]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][12]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][16]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][11]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][12]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][16]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][9]$_DFF_P_/CLK g_lane[0].u_lane/pad[4][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[4][17]$_DFF_P_/CLK g_lane[0].u_lane/pad[4][9]$_DFF_P_/CLK g_lane[0].u_lane/pad[5][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[5][8]$_DFF_P_/CLK g_lane[0].u_lane/pad[5][9]$_DFF_P_/CLK
clkbuf_leaf_42__012705_	clkbuf_leaf_42__012705__clone	219.159	11.040	g_lane[1].u_lane/pad[10][26]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][15]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][18]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][12]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][15]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][16]$_DFF_P_/CLK g_lane[1].u_lane/pad[7][28]$_DFF_P_/CLK g_lane[1].u_lane/pad[7][36]$_DFF_P_/CLK g_lane[1].u_lane/pad[8][24]$_DFF_P_/CLK g_lane[1].u_lane/pad[8][28]$_DFF_P_/CLK g_lane[1].u_lane/pad[8][36]$_DFF_P_/CLK g_lane[1].u_lane/pad[9][24]$_DFF_P_/CLK g_lane[1].u_lane/pad[9][28]$_DFF_P_/CLK g_lane[1].u_lane/pad[9][36]$_DFF_P_/CLK
clkbuf_leaf_47__012705_	clkbuf_leaf_47__012705__clone	230.127	17.040	g_lane[1].u_lane/pad[1][37]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][37]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][30]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][32]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][33]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][34]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][37]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][27]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][31]$_DFF_P_/CLK g_lane[1].u_lane/pad[6][23]$_DFF_P_/CLK g_lane[1].u_lane/pad[6][24]$_DFF_P_/CLK
clkbuf_leaf_48__012705_	clkbuf_leaf_48__012705__clone	231.909	16.040	g_lane[1].u_lane/pad[0][18]$_DFF_P_/CLK g_lane[1].u_lane/pad[0][37]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][18]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][24]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][25]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][35]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][24]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][25]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][28]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][35]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][36]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][26]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][28]$_DFF_P_/CLK
clkbuf_leaf_49__012705_	clkbuf_leaf_49__012705__clone	230.283	17.040	g_lane[1].u_lane/pad[1][30]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][30]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][33]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][27]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][29]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][31]$_DFF_P_/CLK g_lane[1].u_lane/pad[5][29]$_DFF_P_/CLK
clkbuf_leaf_50__012705_	clkbuf_leaf_50__012705__clone	235.239	15.540	g_lane[1].u_lane/pad[0][34]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][23]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][27]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][24]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][25]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][35]$_DFF_P_/CLK g_lane[1].u_lane/pad[2][36]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][23]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][28]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][31]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][36]$_DFF_P_/CLK g_lane[1].u_lane/pad[4][26]$_DFF_P_/CLK
clkbuf_leaf_52__012705_	clkbuf_leaf_52__012705__clone	240.651	21.845	g_lane[1].u_lane/reorder_b_delay[0][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[8]$_DFF_P_/CLK
clkbuf_leaf_53__012705_	clkbuf_leaf_53__012705__clone	240.827	18.595	g_lane[1].u_lane/pad[2][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[14]$_DFF_P_/CLK
clkbuf_leaf_54__012705_	clkbuf_leaf_54__012705__clone	244.593	28.975	g_lane[1].u_lane/reorder_b_delay[0][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][17]$_DFF_P_/CLK
clkbuf_leaf_55__012705_	clkbuf_leaf_55__012705__clone	244.755	23.345	g_lane[1].u_lane/pad[2][19]$_DFF_P_/CLK g_lane[1].u_lane/pad[3][19]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[14]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][14]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][14]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][14]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][6]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][6]$_DFF_P_/CLK
clkbuf_leaf_56__012705_	clkbuf_leaf_56__012705__clone	248.727	17.905	g_lane[1].u_lane/reorder_a_delay[10][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][20]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[20]$_DFF_P_/CLK
clkbuf_leaf_57__012705_	clkbuf_leaf_57__012705__clone	244.701	11.040	g_lane[1].u_lane/reorder_b_delay[0][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[37]$_DFF_P_/CLK
clkbuf_leaf_58__012705_	clkbuf_leaf_58__012705__clone	247.053	34.565	g_lane[1].u_lane/pad[0][21]$_DFF_P_/CLK g_lane[1].u_lane/pad[1][21]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[10][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][7]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[0]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[2]$_DFF_P_/CLK
clkbuf_leaf_59__012705_	clkbuf_leaf_59__012705__clone	249.197	33.215	g_lane[1].u_lane/reorder_a_delay[0][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[0][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][9]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][9]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][17]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][4]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][4]$_DFF_P_/CLK
clkbuf_leaf_60__012705_	clkbuf_leaf_60__012705__clone	252.333	23.355	g_lane[1].u_lane/reorder_a_delay[0][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][8]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][11]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][11]$_DFF_P_/CLK
clkbuf_leaf_81__012706_	clkbuf_leaf_81__012706__clone	57.537	12.540	g_lane[0].u_lane/reorder_a_delay[2][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][11]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][16]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][11]$_DFF_P_/CLK
clkbuf_leaf_85__012705_	clkbuf_leaf_85__012705__clone	251.143	11.040	g_lane[1].u_lane/pad[0][29]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][32]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][34]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][34]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[2][34]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[3][34]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[4][37]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][30]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[5][33]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[32]$_DFF_P_/CLK
clkbuf_leaf_88__012706_	clkbuf_leaf_88__012706__clone	61.793	19.040	g_lane[0].u_lane/pad[0][10]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][7]$_DFF_P_/CLK g_lane[0].u_lane/pad[0][8]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][12]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][3]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][6]$_DFF_P_/CLK
clkbuf_leaf_90__012706_	clkbuf_leaf_90__012706__clone	68.245	15.040	g_lane[0].u_lane/pad[1][27]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][3]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][4]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][6]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][4]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][7]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][8]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][10]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][18]$_DFF_P_/CLK g_lane[0].u_lane/pad[3][7]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][27]$_DFF_P_/CLK
clkbuf_leaf_92__012706_	clkbuf_leaf_92__012706__clone	65.979	11.540	g_lane[0].u_lane/pad[0][3]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][10]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][7]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][9]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][10]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][13]$_DFF_P_/CLK g_lane[0].u_lane/pad[2][18]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][6]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][6]$_DFF_P_/CLK
clkbuf_leaf_93__012706_	clkbuf_leaf_93__012706__clone	54.919	13.325	g_lane[0].u_lane/pad[0][15]$_DFF_P_/CLK g_lane[0].u_lane/pad[1][15]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[10][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][4]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[4]$_DFF_P_/CLK
clkbuf_leaf_95__012705_	clkbuf_leaf_95__012705__clone	252.805	13.095	g_lane[1].u_lane/reorder_a_delay[0][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][15]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][18]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[20]$_DFF_P_/CLK
clkbuf_leaf_95__012706_	clkbuf_leaf_95__012706__clone	60.063	15.445	g_lane[0].u_lane/reorder_a_delay[10][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[3][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][0]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][5]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[5]$_DFF_P_/CLK
clkbuf_leaf_96__012706_	clkbuf_leaf_96__012706__clone	54.893	18.985	g_lane[0].u_lane/reorder_a_delay[0][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[10][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][30]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[1][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[2][32]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][1]$_DFF_P_/CLK
clkbuf_leaf_97__012705_	clkbuf_leaf_97__012705__clone	256.031	18.875	g_lane[1].u_lane/reorder_a_delay[10][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[11][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[12][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[13][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[14][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[8][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[0][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_delay[1][22]$_DFF_P_/CLK g_lane[1].u_lane/reorder_b_out[22]$_DFF_P_/CLK
clkbuf_leaf_98__012705_	clkbuf_leaf_98__012705__clone	252.495	18.955	g_lane[1].u_lane/reorder_a_delay[0][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[0][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[10][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][12]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[1][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[2][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][13]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[3][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[4][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[5][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[6][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[7][16]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_delay[9][10]$_DFF_P_/CLK g_lane[1].u_lane/reorder_a_out[13]$_DFF_P_/CLK
clkbuf_leaf_98__012706_	clkbuf_leaf_98__012706__clone	59.673	25.345	g_lane[0].u_lane/reorder_a_delay[10][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[11][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[12][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[13][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[14][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[4][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[5][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[6][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][27]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[14]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[28]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[2]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_out[35]$_DFF_P_/CLK
clkbuf_leaf_99__012706_	clkbuf_leaf_99__012706__clone	59.967	23.075	g_lane[0].u_lane/reorder_a_delay[14][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[7][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[8][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_a_delay[9][35]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[0][31]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[1][31]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][1]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[2][31]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[3][31]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[4][31]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_delay[5][31]$_DFF_P_/CLK g_lane[0].u_lane/reorder_b_out[31]$_DFF_P_/CLK
