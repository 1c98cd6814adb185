# FUNCTIONAL ECO: PER-PASS SATURATION STATUS
# The ECO revision of a grade is built in $(GRADE_DIR)/eco from the grade's frozen final database. The RTL, bench,
# model and vectors of the revision are a copy of the released ones with the patches below applied.
ECO_HOME := eco/sat_passes
ECO_DIR := $(GRADE_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := $(ECO_HOME)/rtl.patch $(ECO_HOME)/bench.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/spinet_fft.synth.v
ECO_FINAL := $(ECO_DIR)/final/spinet_fft
ECO_VIEWS := $(ECO_DIR)/views
ECO_RUN := $(RUN_NAME)_sat_passes
ECO_CONFIG := signoff/sat_passes.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG) -D grade=$(GRADE)
ECO_OUT ?= build/signoff/$(ECO_RUN)
ifeq ($(GRADE),1000)
ECO_COMMITTED_VIEWS := views/sat_passes
else
ECO_COMMITTED_VIEWS := views/sat_passes/$(GRADE)
endif
ECO_COPIED := $(RTL) $(wildcard tb/*.sv tb/*.sh model/*.py model/*.sv model/*.ini model/cells/*.v) \
	tests/cases/README.rst design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SCRIPTS := $(ECO_HOME)/settings.tcl $(FLOW_COMMON) flow/reports.tcl $(TOOL_INPUTS)

.PHONY: eco-src eco-synth eco eco-views eco-views-commit eco-frozen eco-signoff eco-own-checks eco-function

# Each stage of the revision reruns when the contents of its inputs change, as the flow's stages do.
$(ECO_FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(INPUTS_eco_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

define eco_timed
	@mkdir -p $(ECO_FLOW)/logs
	@start=$$(date +%s); \
	  { $(1); } > $(ECO_FLOW)/logs/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_FLOW)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_FLOW)/logs/$(2).log; exit $$status; fi
endef

# PATCHED COPY
# The released files are copied, the patches applied in order, and the patched model writes the vectors. The bench
# runs from the project's root and reads tests/cases by default, so the copy's bench is pointed at the copy's
# vectors. A plusarg would rename the runs, which the limits name.
INPUTS_eco_src = $(ECO_COPIED) $(ECO_PATCHES) $(ECO_HOME)/eco.mk
eco-src: $(ECO_DESIGN)
$(ECO_SRC)/design.json: $(ECO_FLOW)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i 's|"tests/cases"|"$(ECO_SRC)/tests/cases"|' $(ECO_SRC)/tb/spinet_fft_tb.sv
	grep -q '"$(ECO_SRC)/tests/cases"' $(ECO_SRC)/tb/spinet_fft_tb.sv
	$(call eco_timed,(cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py),vectors)

$(ECO_DESIGN): $(ECO_SRC)/design.json scripts/eco_design.py scripts/grade_design.py
	$(PYTHON) scripts/eco_design.py --grade $(GRADE) --source $(ECO_SRC) $@

# SYNTHESIS
# The patched copy is synthesized with the project's script. Its registers keep the RTL's names, which pair them
# with the frozen layout's.
INPUTS_eco_synth = $(ECO_SRC)/design.json $(ECO_RTL) $(FUNC_SDC) $(FLOW_COMMON) $(TOOL_INPUTS)
$(ECO_FLOW)/synth.sum: $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_FLOW)/synth.sum
	$(call eco_timed,$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL)),synth)

# NETLIST EDIT
# The changed registers' cones of the patched netlist replace theirs in the frozen database, the new flops join
# their clock leaves and scan chains, and the cells left without a load are removed.
INPUTS_eco_netlist = $(FINAL).def $(FINAL).odb $(ECO_NETLIST) $(FLOW)/4_place_chains.txt $(ECO_HOME)/netlist.tcl \
	scripts/eco_cones.py $(ECO_SCRIPTS)
$(ECO_FLOW)/netlist.sum: $(FINAL).def $(ECO_NETLIST)
$(ECO_FLOW)/1_netlist.odb: $(ECO_FLOW)/netlist.sum
	$(call eco_timed,ECO_SETTINGS=$(ECO_HOME)/settings.tcl ECO_NETLIST=$(ECO_NETLIST) ECO_CHAINS_IN=$(FLOW)/4_place_chains.txt \
		$(call layout,$(ECO_HOME)/netlist.tcl,$(FINAL),$(ECO_FLOW)/1_netlist),netlist)

# PLACEMENT
# New cells only: every unchanged cell is locked while they are legalized.
ECO_ADDED := $(ECO_FLOW)/1_netlist_added.txt
ECO_NETS := $(ECO_FLOW)/1_netlist_nets.txt
INPUTS_eco_place = $(ECO_FLOW)/1_netlist.odb $(ECO_HOME)/place.tcl $(ECO_SCRIPTS)
$(ECO_FLOW)/place.sum: $(ECO_FLOW)/1_netlist.odb
$(ECO_FLOW)/2_place.odb: $(ECO_FLOW)/place.sum
	$(call eco_timed,ECO_SETTINGS=$(ECO_HOME)/settings.tcl ECO_ADDED=$(ECO_ADDED) \
		$(call layout,$(ECO_HOME)/place.tcl,$(ECO_FLOW)/1_netlist,$(ECO_FLOW)/2_place),place)

# ROUTING
INPUTS_eco_route = $(ECO_FLOW)/2_place.odb $(FUNC_SDC) $(ECO_HOME)/route.tcl $(ECO_SCRIPTS)
$(ECO_FLOW)/route.sum: $(ECO_FLOW)/2_place.odb
$(ECO_FLOW)/3_route.odb: $(ECO_FLOW)/route.sum
	$(call eco_timed,ECO_SETTINGS=$(ECO_HOME)/settings.tcl ECO_NETS=$(ECO_NETS) \
		$(call layout,$(ECO_HOME)/route.tcl,$(ECO_FLOW)/2_place,$(ECO_FLOW)/3_route),route)

# REPAIR AND FINISH
# Setup and hold are repaired on the extracted wires, the repaired nets routed again, and the rows filled.
INPUTS_eco_repair = $(ECO_FLOW)/3_route.odb $(FUNC_SDC) $(ECO_HOME)/repair.tcl $(ECO_SCRIPTS)
$(ECO_FLOW)/repair.sum: $(ECO_FLOW)/3_route.odb
eco: $(ECO_FINAL).gds
$(ECO_FINAL).def: $(ECO_FLOW)/repair.sum
	$(call eco_timed,ECO_SETTINGS=$(ECO_HOME)/settings.tcl ECO_ADDED=$(ECO_ADDED) ECO_NETS=$(ECO_NETS) \
		$(call layout,$(ECO_HOME)/repair.tcl,$(ECO_FLOW)/3_route,$(ECO_FLOW)/4_repair),repair)
	@mkdir -p $(@D)
	cp $(ECO_FLOW)/4_repair.odb $(ECO_FINAL).odb
	cp $(ECO_FLOW)/4_repair.v $(ECO_FINAL).v
	cp $(ECO_FLOW)/1_netlist_chains.txt $(ECO_FINAL)_chains.txt
	cp $(ECO_FLOW)/4_repair.def $(ECO_FINAL).def

INPUTS_eco_gds = $(ECO_FINAL).def flow/gds.py
$(ECO_FLOW)/gds.sum: $(ECO_FINAL).def
$(ECO_FINAL).gds: $(ECO_FLOW)/gds.sum
	$(call eco_timed,$(PYTHON) flow/gds.py --def $(ECO_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top spinet_fft \
		--allow-empty $(GDS_EMPTY) $@,gds)

# VIEWS
INPUTS_eco_views = $(ECO_FINAL).def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(ECO_FLOW)/views.sum: $(ECO_FINAL).def
eco-views: $(ECO_VIEWS)/spinet_fft.fast.lib
$(ECO_VIEWS)/spinet_fft.fast.lib: $(ECO_FLOW)/views.sum
	$(call eco_timed,VIEW_CORNER=slow VIEW_DIR=$(ECO_VIEWS) $(call layout,flow/views.tcl,$(ECO_FINAL),),views_slow)
	$(call eco_timed,VIEW_CORNER=typical VIEW_DIR=$(ECO_VIEWS) $(call layout,flow/views.tcl,$(ECO_FINAL),),views_typical)
	$(call eco_timed,VIEW_CORNER=fast VIEW_DIR=$(ECO_VIEWS) $(call layout,flow/views.tcl,$(ECO_FINAL),),views_fast)

eco-views-commit: $(ECO_VIEWS)/spinet_fft.fast.lib
	mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/

# SIGN-OFF OF THE REVISION
eco-signoff: $(ECO_FINAL).gds $(ECO_NETLIST) $(ECO_VIEWS)/spinet_fft.fast.lib $(ECO_DESIGN)
	$(ECO_SIGNOFF) --out $(ECO_OUT) $(SIGNOFF_FLAGS)

# The project's checks on the revision's layout, as on the frozen one's.
eco-own-checks: $(ECO_FINAL).def $(ECO_DESIGN)
	$(PYTHON) scripts/scan_flush.py $(ECO_FINAL).v --chains $(ECO_FINAL)_chains.txt --out $(ECO_DIR)/checks/scan
	$(PYTHON) scripts/reset_x.py --rtl-root $(ECO_SRC) --out $(ECO_DIR)/checks/reset_x
	$(PYTHON) scripts/reset_x.py --netlist $(ECO_FINAL).v --out $(ECO_DIR)/checks/reset_x_netlist
	$(PYTHON) scripts/targets.py --def $(ECO_FINAL).def --reports $(ECO_FLOW)/4_repair --grade $(GRADE) \
		--run $(ECO_OUT)

# Sign-off's function checks on the patched copy: the lock, its design description, every bench run and the
# mutants.
eco-function: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench,mutants --out build/signoff/$(ECO_RUN)_function

# The [frozen] table of the revision's sign-off configuration, with the cells that the netlist edit removed.
ECO_FROZEN := signoff/sat_passes_frozen_$(GRADE).toml
eco-frozen: $(ECO_FLOW)/1_netlist.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --start $(FINAL).def --removed $(ECO_FLOW)/1_netlist_removed.txt $(ECO_FROZEN)
