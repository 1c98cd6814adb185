instance	x	y
clkbuf_leaf_101__012705_	256.139	27.275
clkbuf_leaf_104__012705_	256.247	31.175
clkbuf_leaf_109__012705_	246.429	42.745
clkbuf_leaf_117__012705_	258.327	33.615
clkbuf_leaf_125__012706_	66.883	30.245
clkbuf_leaf_126__012706_	66.261	24.575
clkbuf_leaf_127__012706_	68.301	19.985
clkbuf_leaf_130__012706_	71.527	21.305
clkbuf_leaf_131__012706_	73.173	19.485
clkbuf_leaf_132__012706_	74.321	14.540
clkbuf_leaf_136__012706_	78.276	13.040
clkbuf_leaf_137__012706_	81.249	14.985
clkbuf_leaf_19__012702_	223.533	26.035
clkbuf_leaf_19__012705_	221.427	32.265
clkbuf_leaf_22__012705_	227.205	31.725
clkbuf_leaf_39__012705_	212.949	14.705
clkbuf_leaf_42__012705_	219.159	14.040
clkbuf_leaf_45__012705_	224.019	19.135
clkbuf_leaf_46__012705_	221.319	24.575
clkbuf_leaf_47__012705_	224.127	17.040
clkbuf_leaf_48__012705_	225.909	16.040
clkbuf_leaf_49__012705_	233.283	17.040
clkbuf_leaf_50__012705_	238.239	15.540
clkbuf_leaf_51__012705_	234.549	29.245
clkbuf_leaf_52__012705_	240.651	24.845
clkbuf_leaf_53__012705_	240.327	15.595
clkbuf_leaf_54__012705_	247.593	27.475
clkbuf_leaf_55__012705_	248.755	24.345
clkbuf_leaf_56__012705_	245.727	18.905
clkbuf_leaf_57__012705_	248.701	11.040
clkbuf_leaf_58__012705_	244.053	35.065
clkbuf_leaf_59__012705_	252.197	33.215
clkbuf_leaf_60__012705_	252.333	26.855
clkbuf_leaf_61__012706_	63.333	34.415
clkbuf_leaf_81__012706_	61.037	12.540
clkbuf_leaf_83__012705_	258.651	11.040
clkbuf_leaf_83__012706_	52.839	11.040
clkbuf_leaf_85__012705_	254.143	11.040
clkbuf_leaf_85__012706_	50.517	13.540
clkbuf_leaf_86__012706_	65.101	17.540
clkbuf_leaf_88__012706_	58.793	19.040
clkbuf_leaf_89__012705_	255.977	11.040
clkbuf_leaf_89__012706_	52.515	19.040
clkbuf_leaf_90__012706_	70.745	13.040
clkbuf_leaf_91__012705_	253.359	18.540
clkbuf_leaf_92__012706_	65.979	14.540
clkbuf_leaf_93__012706_	53.919	16.325
clkbuf_leaf_94__012705_	258.259	16.825
clkbuf_leaf_95__012705_	252.805	17.095
clkbuf_leaf_95__012706_	61.063	18.945
clkbuf_leaf_96__012706_	52.893	16.485
clkbuf_leaf_97__012705_	256.031	21.875
clkbuf_leaf_97__012706_	49.167	21.955
clkbuf_leaf_98__012705_	252.495	21.955
clkbuf_leaf_98__012706_	56.673	25.345
clkbuf_leaf_99__012706_	61.967	25.575
