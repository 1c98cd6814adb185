instance	rail
clkbuf_leaf_27__012706_	VDD
clkbuf_leaf_83__012706_	VDD
clkbuf_leaf_103__012706_	VDD
clkbuf_leaf_81__012706_	VDD
clkbuf_leaf_78__012706_	VDD
clkbuf_leaf_3__012706_	VDD
clkbuf_leaf_77__012706_	VDD
clkbuf_leaf_100__012706_	VDD
clkbuf_leaf_105__012706_	VDD
clkbuf_leaf_72__012706_	VDD
clkbuf_leaf_98__012706_	VDD
clkbuf_leaf_76__012706_	VDD
clkbuf_leaf_82__012706_	VDD
clkbuf_leaf_107__012706_	VDD
clkbuf_leaf_101__012706_	VDD
clkbuf_leaf_79__012706_	VDD
clkbuf_leaf_85__012706_	VDD
clkbuf_leaf_71__012706_	VDD
clkbuf_leaf_88__012706_	VDD
clkbuf_leaf_93__012706_	VDD
clkbuf_leaf_75__012706_	VDD
clkbuf_leaf_97__012706_	VDD
clkbuf_leaf_34__012706_	VDD
clkbuf_leaf_73__012705_	VSS
clkbuf_leaf_82__012705_	VSS
clkbuf_leaf_74__012705_	VSS
clkbuf_leaf_75__012705_	VSS
clkbuf_leaf_77__012705_	VSS
clkbuf_leaf_96__012705_	VSS
clkbuf_leaf_91__012705_	VSS
clkbuf_leaf_80__012705_	VSS
clkbuf_leaf_78__012705_	VSS
clkbuf_leaf_95__012705_	VSS
clkbuf_leaf_76__012705_	VSS
clkbuf_leaf_79__012705_	VSS
clkbuf_leaf_81__012705_	VSS
clkbuf_leaf_94__012705_	VSS
clkbuf_leaf_112__012705_	VSS
clkbuf_leaf_89__012705_	VSS
clkbuf_leaf_88__012705_	VSS
clkbuf_leaf_90__012705_	VSS
clkbuf_leaf_97__012705_	VSS
clkbuf_leaf_27__012705_	VSS
clkbuf_leaf_72__012705_	VSS
clkbuf_leaf_32__012705_	VSS
clkbuf_leaf_29__012705_	VSS
clkbuf_leaf_26__012705_	VSS
clkbuf_leaf_113__012705_	VSS
clkbuf_leaf_92__012705_	VSS
clkbuf_leaf_98__012705_	VSS
clkbuf_leaf_99__012705_	VSS
clkbuf_leaf_93__012705_	VSS
clkbuf_leaf_33__012705_	VSS
clkbuf_leaf_84__012705_	VSS
clkbuf_leaf_83__012706__clone	VDD
clkbuf_leaf_103__012706__clone	VDD
clkbuf_leaf_81__012706__clone	VDD
clkbuf_leaf_77__012706__clone	VDD
clkbuf_leaf_100__012706__clone	VDD
clkbuf_leaf_105__012706__clone	VDD
clkbuf_leaf_72__012706__clone	VDD
clkbuf_leaf_98__012706__clone	VDD
clkbuf_leaf_101__012706__clone	VDD
clkbuf_leaf_85__012706__clone	VDD
clkbuf_leaf_71__012706__clone	VDD
clkbuf_leaf_88__012706__clone	VDD
clkbuf_leaf_93__012706__clone	VDD
clkbuf_leaf_73__012705__clone	VSS
clkbuf_leaf_82__012705__clone	VSS
clkbuf_leaf_74__012705__clone	VSS
clkbuf_leaf_75__012705__clone	VSS
clkbuf_leaf_77__012705__clone	VSS
clkbuf_leaf_96__012705__clone	VSS
clkbuf_leaf_91__012705__clone	VSS
clkbuf_leaf_78__012705__clone	VSS
clkbuf_leaf_95__012705__clone	VSS
clkbuf_leaf_79__012705__clone	VSS
clkbuf_leaf_94__012705__clone	VSS
clkbuf_leaf_112__012705__clone	VSS
clkbuf_leaf_89__012705__clone	VSS
clkbuf_leaf_88__012705__clone	VSS
clkbuf_leaf_90__012705__clone	VSS
clkbuf_leaf_97__012705__clone	VSS
clkbuf_leaf_72__012705__clone	VSS
clkbuf_leaf_29__012705__clone	VSS
