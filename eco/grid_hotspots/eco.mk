# METAL-ONLY ECO: POWER-GRID HOT SPOTS
# The power-grid revision of a grade is built in $(GRADE_DIR)/grid from the grade's per-pass saturation revision.
# It changes metal alone, so its design, bench and synthesized netlist are those of that revision's patched copy.
GRID_HOME := eco/grid_hotspots
GRID_DIR := $(GRADE_DIR)/grid
GRID_FLOW := $(GRID_DIR)/flow
GRID_FINAL := $(GRID_DIR)/final/spinet_fft
GRID_VIEWS := $(GRID_DIR)/views
GRID_RUN := $(RUN_NAME)_grid_hotspots
GRID_CONFIG := signoff/grid_hotspots.toml
GRID_SIGNOFF := signoff run $(GRID_CONFIG) -D grade=$(GRADE)
GRID_OUT ?= build/signoff/$(GRID_RUN)
ifeq ($(GRADE),1000)
GRID_COMMITTED_VIEWS := views/grid_hotspots
else
GRID_COMMITTED_VIEWS := views/grid_hotspots/$(GRADE)
endif
GRID_SCRIPTS := $(GRID_HOME)/settings.tcl $(FLOW_COMMON) flow/reports.tcl $(TOOL_INPUTS)

.PHONY: grid grid-views grid-views-commit grid-signoff grid-own-checks grid-config check-final-defs

grid: $(GRID_FINAL).gds $(GRID_VIEWS)/spinet_fft.fast.lib

$(GRID_FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(INPUTS_grid_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grid $* inputs changed"; fi

define grid_timed
	@mkdir -p $(GRID_FLOW)/logs
	@start=$$(date +%s); \
	  { $(1); } > $(GRID_FLOW)/logs/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(GRID_FLOW)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(GRID_FLOW)/logs/$(2).log; exit $$status; fi
endef

# METAL
# The stage also lists the signal nets that the new shapes cut, for the route stage, and the shapes themselves.
# Both lists are removed first, so that a run that fails to write them cannot leave the last run's behind.
GRID_NETS := $(GRID_FLOW)/1_metal_nets.txt
GRID_SHAPES := $(GRID_FLOW)/1_metal_shapes.txt
INPUTS_grid_metal = $(ECO_FINAL).def $(ECO_FINAL).odb $(GRID_HOME)/metal.tcl $(GRID_SCRIPTS)
$(GRID_FLOW)/metal.sum: $(ECO_FINAL).def
$(GRID_FLOW)/1_metal.odb: $(GRID_FLOW)/metal.sum
	@rm -f $(GRID_NETS) $(GRID_SHAPES)
	$(call grid_timed,$(call layout,$(GRID_HOME)/metal.tcl,$(ECO_FINAL),$(GRID_FLOW)/1_metal),metal)
	@test -f $(GRID_NETS) || { echo "metal: no list of cut nets"; exit 1; }
	@test -s $(GRID_SHAPES) || { echo "metal: no shapes listed"; exit 1; }

# ROUTING
INPUTS_grid_route = $(GRID_FLOW)/1_metal.odb $(GRID_NETS) $(FUNC_SDC) $(GRID_HOME)/route.tcl $(GRID_SCRIPTS)
$(GRID_FLOW)/route.sum: $(GRID_FLOW)/1_metal.odb
$(GRID_FLOW)/2_route.odb: $(GRID_FLOW)/route.sum
	$(call grid_timed,GRID_NETS=$(GRID_NETS) \
		$(call layout,$(GRID_HOME)/route.tcl,$(GRID_FLOW)/1_metal,$(GRID_FLOW)/2_route),route)

# FINISH
# No cell changes, so the scan chains are the per-pass saturation revision's.
INPUTS_grid_finish = $(GRID_FLOW)/2_route.odb $(FUNC_SDC) $(GRID_HOME)/finish.tcl $(GRID_SCRIPTS)
$(GRID_FLOW)/finish.sum: $(GRID_FLOW)/2_route.odb
$(GRID_FINAL).def: $(GRID_FLOW)/finish.sum
	$(call grid_timed,$(call layout,$(GRID_HOME)/finish.tcl,$(GRID_FLOW)/2_route,$(GRID_FLOW)/3_finish),finish)
	@mkdir -p $(@D)
	cp $(GRID_FLOW)/3_finish.odb $(GRID_FINAL).odb
	cp $(GRID_FLOW)/3_finish.v $(GRID_FINAL).v
	cp $(ECO_FINAL)_chains.txt $(GRID_FINAL)_chains.txt
	cp $(GRID_FLOW)/3_finish.def $(GRID_FINAL).def

# GDS
INPUTS_grid_gds = $(GRID_FINAL).def flow/gds.py
$(GRID_FLOW)/gds.sum: $(GRID_FINAL).def
$(GRID_FINAL).gds: $(GRID_FLOW)/gds.sum
	$(call grid_timed,$(PYTHON) flow/gds.py --def $(GRID_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top spinet_fft \
		--allow-empty $(GDS_EMPTY) $@,gds)

# VIEWS
INPUTS_grid_views = $(GRID_FINAL).def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(GRID_FLOW)/views.sum: $(GRID_FINAL).def
grid-views: $(GRID_VIEWS)/spinet_fft.fast.lib
$(GRID_VIEWS)/spinet_fft.fast.lib: $(GRID_FLOW)/views.sum
	$(call grid_timed,VIEW_CORNER=slow VIEW_DIR=$(GRID_VIEWS) $(call layout,flow/views.tcl,$(GRID_FINAL),),views_slow)
	$(call grid_timed,VIEW_CORNER=typical VIEW_DIR=$(GRID_VIEWS) $(call layout,flow/views.tcl,$(GRID_FINAL),),views_typical)
	$(call grid_timed,VIEW_CORNER=fast VIEW_DIR=$(GRID_VIEWS) $(call layout,flow/views.tcl,$(GRID_FINAL),),views_fast)

grid-views-commit: $(GRID_VIEWS)/spinet_fft.fast.lib
	mkdir -p $(GRID_COMMITTED_VIEWS)
	cp $(addprefix $(GRID_VIEWS)/,$(COMMITTED_VIEWS)) $(GRID_COMMITTED_VIEWS)/

# SIGN-OFF OF THE REVISION
grid-signoff: $(GRID_FINAL).gds $(ECO_NETLIST) $(GRID_VIEWS)/spinet_fft.fast.lib $(ECO_DESIGN)
	$(GRID_SIGNOFF) --out $(GRID_OUT) $(SIGNOFF_FLAGS)

grid-own-checks: $(GRID_FINAL).def $(ECO_DESIGN)
	$(PYTHON) scripts/scan_flush.py $(GRID_FINAL).v --chains $(GRID_FINAL)_chains.txt --out $(GRID_DIR)/checks/scan
	$(PYTHON) scripts/reset_x.py --rtl-root $(ECO_SRC) --out $(GRID_DIR)/checks/reset_x
	$(PYTHON) scripts/reset_x.py --netlist $(GRID_FINAL).v --out $(GRID_DIR)/checks/reset_x_netlist
	$(PYTHON) scripts/targets.py --def $(GRID_FINAL).def --reports $(GRID_FLOW)/3_finish --grade $(GRADE) \
		--run $(GRID_OUT)

# The configuration is read with the grade's files and its lock compared, which needs no layout.
grid-config:
	signoff validate $(GRID_CONFIG)
	$(GRID_SIGNOFF) --only lock --out build/signoff/$(GRID_RUN)_lock

# EARLIER REVISIONS
# The final DEFs of the frozen and per-pass saturation revisions of the grade must be those that their releases
# recorded. The grade's two rows are taken from the list, and both must be there.
FINAL_DEF_SUMS := runs/final_def.md5
check-final-defs: $(FINAL).def $(ECO_FINAL).def
	@mkdir -p $(GRID_DIR)
	grep -E '^[0-9a-f]{32}  ($(FINAL)|$(ECO_FINAL))\.def$$' $(FINAL_DEF_SUMS) > $(GRID_DIR)/final_def.md5
	@test $$(wc -l < $(GRID_DIR)/final_def.md5) -eq 2 || { echo "$(FINAL_DEF_SUMS) lacks a row of the grade"; exit 1; }
	md5sum -c $(GRID_DIR)/final_def.md5
