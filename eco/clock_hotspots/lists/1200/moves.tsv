instance	x	y
clkbuf_leaf_100__012706_	64.629	13.540
clkbuf_leaf_101__012706_	72.433	20.525
clkbuf_leaf_103__012706_	67.193	13.040
clkbuf_leaf_105__012706_	72.175	11.540
clkbuf_leaf_107__012706_	70.923	12.040
clkbuf_leaf_112__012705_	256.153	16.555
clkbuf_leaf_113__012705_	257.449	11.040
clkbuf_leaf_26__012705_	220.779	11.040
clkbuf_leaf_27__012705_	223.911	11.040
clkbuf_leaf_29__012705_	220.077	11.040
clkbuf_leaf_32__012705_	220.833	17.095
clkbuf_leaf_33__012705_	216.513	18.945
clkbuf_leaf_71__012706_	51.219	12.040
clkbuf_leaf_72__012705_	230.553	18.540
clkbuf_leaf_72__012706_	47.925	18.825
clkbuf_leaf_73__012705_	234.927	16.635
clkbuf_leaf_74__012705_	237.627	12.040
clkbuf_leaf_75__012705_	238.775	12.040
clkbuf_leaf_75__012706_	50.841	19.540
clkbuf_leaf_76__012705_	241.785	12.540
clkbuf_leaf_76__012706_	51.111	17.055
clkbuf_leaf_77__012705_	247.365	11.040
clkbuf_leaf_77__012706_	55.485	11.540
clkbuf_leaf_78__012705_	247.837	16.635
clkbuf_leaf_78__012706_	55.809	12.040
clkbuf_leaf_79__012705_	248.431	11.040
clkbuf_leaf_79__012706_	50.949	22.685
clkbuf_leaf_80__012705_	253.103	11.540
clkbuf_leaf_81__012705_	251.887	11.040
clkbuf_leaf_81__012706_	55.593	12.040
clkbuf_leaf_82__012705_	251.657	17.055
clkbuf_leaf_82__012706_	63.575	14.040
clkbuf_leaf_83__012706_	54.891	18.715
clkbuf_leaf_84__012705_	256.207	18.040
clkbuf_leaf_85__012706_	55.701	23.535
clkbuf_leaf_88__012705_	237.519	34.335
clkbuf_leaf_88__012706_	55.215	28.165
clkbuf_leaf_89__012705_	236.871	25.735
clkbuf_leaf_90__012705_	237.087	29.245
clkbuf_leaf_91__012705_	239.139	22.105
clkbuf_leaf_92__012705_	242.785	37.575
clkbuf_leaf_93__012705_	246.311	32.565
clkbuf_leaf_93__012706_	63.251	22.265
clkbuf_leaf_94__012705_	247.743	29.055
clkbuf_leaf_95__012705_	248.041	25.505
clkbuf_leaf_96__012705_	247.931	21.685
clkbuf_leaf_97__012705_	250.873	22.415
clkbuf_leaf_97__012706_	67.111	22.605
clkbuf_leaf_98__012705_	252.265	26.815
clkbuf_leaf_98__012706_	60.129	18.445
clkbuf_leaf_99__012705_	253.157	32.485
