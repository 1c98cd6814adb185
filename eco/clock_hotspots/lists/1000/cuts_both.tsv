instance	rail
clkbuf_leaf_86__012706_	VDD
clkbuf_leaf_92__012706_	VDD
clkbuf_leaf_95__012706_	VDD
clkbuf_leaf_81__012706_	VDD
clkbuf_leaf_83__012706_	VDD
clkbuf_leaf_127__012706_	VDD
clkbuf_leaf_126__012706_	VDD
clkbuf_leaf_88__012706_	VDD
clkbuf_leaf_93__012706_	VDD
clkbuf_leaf_90__012706_	VDD
clkbuf_leaf_96__012706_	VDD
clkbuf_leaf_98__012706_	VDD
clkbuf_leaf_125__012706_	VDD
clkbuf_leaf_89__012706_	VDD
clkbuf_leaf_99__012706_	VDD
clkbuf_leaf_131__012706_	VDD
clkbuf_leaf_132__012706_	VDD
clkbuf_leaf_97__012706_	VDD
clkbuf_leaf_85__012706_	VDD
clkbuf_leaf_136__012706_	VDD
clkbuf_leaf_137__012706_	VDD
clkbuf_leaf_61__012706_	VDD
clkbuf_leaf_130__012706_	VDD
clkbuf_leaf_91__012705_	VSS
clkbuf_leaf_85__012705_	VSS
clkbuf_leaf_48__012705_	VSS
clkbuf_leaf_59__012705_	VSS
clkbuf_leaf_83__012705_	VSS
clkbuf_leaf_47__012705_	VSS
clkbuf_leaf_98__012705_	VSS
clkbuf_leaf_95__012705_	VSS
clkbuf_leaf_97__012705_	VSS
clkbuf_leaf_56__012705_	VSS
clkbuf_leaf_94__012705_	VSS
clkbuf_leaf_109__012705_	VSS
clkbuf_leaf_57__012705_	VSS
clkbuf_leaf_60__012705_	VSS
clkbuf_leaf_58__012705_	VSS
clkbuf_leaf_53__012705_	VSS
clkbuf_leaf_55__012705_	VSS
clkbuf_leaf_42__012705_	VSS
clkbuf_leaf_49__012705_	VSS
clkbuf_leaf_50__012705_	VSS
clkbuf_leaf_89__012705_	VSS
clkbuf_leaf_45__012705_	VSS
clkbuf_leaf_54__012705_	VSS
clkbuf_leaf_39__012705_	VSS
clkbuf_leaf_52__012705_	VSS
clkbuf_leaf_51__012705_	VSS
clkbuf_leaf_22__012705_	VSS
clkbuf_leaf_101__012705_	VSS
clkbuf_leaf_117__012705_	VSS
clkbuf_leaf_104__012705_	VSS
clkbuf_leaf_19__012702_	VSS
clkbuf_leaf_46__012705_	VSS
clkbuf_leaf_19__012705_	VSS
clkbuf_leaf_92__012706__clone	VDD
clkbuf_leaf_95__012706__clone	VDD
clkbuf_leaf_81__012706__clone	VDD
clkbuf_leaf_127__012706__clone	VDD
clkbuf_leaf_126__012706__clone	VDD
clkbuf_leaf_88__012706__clone	VDD
clkbuf_leaf_93__012706__clone	VDD
clkbuf_leaf_90__012706__clone	VDD
clkbuf_leaf_96__012706__clone	VDD
clkbuf_leaf_98__012706__clone	VDD
clkbuf_leaf_125__012706__clone	VDD
clkbuf_leaf_99__012706__clone	VDD
clkbuf_leaf_132__012706__clone	VDD
clkbuf_leaf_85__012705__clone	VSS
clkbuf_leaf_48__012705__clone	VSS
clkbuf_leaf_59__012705__clone	VSS
clkbuf_leaf_47__012705__clone	VSS
clkbuf_leaf_98__012705__clone	VSS
clkbuf_leaf_95__012705__clone	VSS
clkbuf_leaf_97__012705__clone	VSS
clkbuf_leaf_56__012705__clone	VSS
clkbuf_leaf_109__012705__clone	VSS
clkbuf_leaf_57__012705__clone	VSS
clkbuf_leaf_60__012705__clone	VSS
clkbuf_leaf_58__012705__clone	VSS
clkbuf_leaf_53__012705__clone	VSS
clkbuf_leaf_55__012705__clone	VSS
clkbuf_leaf_42__012705__clone	VSS
clkbuf_leaf_49__012705__clone	VSS
clkbuf_leaf_50__012705__clone	VSS
clkbuf_leaf_54__012705__clone	VSS
clkbuf_leaf_52__012705__clone	VSS
