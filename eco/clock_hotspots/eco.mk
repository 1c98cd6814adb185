# CLOCK-STAGE HOT SPOTS
# The clock-stage revision of a grade is built in $(GRADE_DIR)/clock from the grade's power-grid revision. Its
# design, bench and synthesized netlist are those of the per-pass saturation revision's patched copy. CLOCK_MEANS
# picks the attempt: vias (second cuts alone, the kept one), move, or both (cuts, moves and clones); an attempt
# other than the kept one builds in a folder of its own. The clones of the third attempt load the clock tree's
# upper buffers, which raised the worst drop of both rails, so the second cuts alone are kept.
CLOCK_HOME := eco/clock_hotspots
CLOCK_KEPT := vias
CLOCK_MEANS ?= $(CLOCK_KEPT)
CLOCK_ATTEMPTS := vias move both
ifneq ($(words $(filter $(CLOCK_MEANS),$(CLOCK_ATTEMPTS))),1)
$(error CLOCK_MEANS=$(CLOCK_MEANS) is not one of $(CLOCK_ATTEMPTS))
endif
CLOCK_DIR := $(GRADE_DIR)/clock$(if $(filter-out $(CLOCK_KEPT),$(CLOCK_MEANS)),_$(CLOCK_MEANS))
CLOCK_FLOW := $(CLOCK_DIR)/flow
CLOCK_FINAL := $(CLOCK_DIR)/final/spinet_fft
CLOCK_VIEWS := $(CLOCK_DIR)/views
CLOCK_RUN := $(RUN_NAME)_clock_hotspots
CLOCK_CONFIG := signoff/clock_hotspots.toml
CLOCK_SIGNOFF := signoff run $(CLOCK_CONFIG) -D grade=$(GRADE)
CLOCK_OUT ?= build/signoff/$(CLOCK_RUN)
ifeq ($(GRADE),1000)
CLOCK_COMMITTED_VIEWS := views/clock_hotspots
else
CLOCK_COMMITTED_VIEWS := views/clock_hotspots/$(GRADE)
endif
CLOCK_SCRIPTS := $(CLOCK_HOME)/place_settings.tcl eco/sat_passes/settings.tcl $(FLOW_COMMON) flow/reports.tcl \
	$(TOOL_INPUTS)

# LISTS OF THE MEANS
# Written by scripts/clock_scope.py from the grade's release 1.4 power and drop run. An attempt that leaves a means
# out reads the list's header alone.
CLOCK_LISTS := $(CLOCK_HOME)/lists/$(GRADE)
CLOCK_EMPTY := $(CLOCK_HOME)/lists/none
CLOCK_CUTS_vias := $(CLOCK_LISTS)/cuts.tsv
CLOCK_CUTS_move := $(CLOCK_EMPTY)/cuts.tsv
CLOCK_CUTS_both := $(CLOCK_LISTS)/cuts_both.tsv
CLOCK_CUTS := $(CLOCK_CUTS_$(CLOCK_MEANS))
CLOCK_MOVES := $(if $(filter move both,$(CLOCK_MEANS)),$(CLOCK_LISTS)/moves.tsv,$(CLOCK_EMPTY)/moves.tsv)
CLOCK_CLONES := $(if $(filter both,$(CLOCK_MEANS)),$(CLOCK_LISTS)/clones.tsv,$(CLOCK_EMPTY)/clones.tsv)

.PHONY: clock clock-views clock-views-commit clock-signoff clock-own-checks clock-config clock-frozen \
	check-final-defs-clock

clock: $(CLOCK_FINAL).gds $(CLOCK_VIEWS)/spinet_fft.fast.lib

$(CLOCK_FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(INPUTS_clock_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "clock $* inputs changed"; fi

define clock_timed
	@mkdir -p $(CLOCK_FLOW)/logs
	@start=$$(date +%s); \
	  { $(1); } > $(CLOCK_FLOW)/logs/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CLOCK_FLOW)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(CLOCK_FLOW)/logs/$(2).log; exit $$status; fi
endef

# MOVES AND CLONES
INPUTS_clock_place = $(GRID_FINAL).def $(GRID_FINAL).odb $(CLOCK_MOVES) $(CLOCK_CLONES) $(CLOCK_HOME)/place.tcl \
	$(CLOCK_SCRIPTS)
$(CLOCK_FLOW)/place.sum: $(GRID_FINAL).def
$(CLOCK_FLOW)/1_place.odb: $(CLOCK_FLOW)/place.sum
	@rm -f $(CLOCK_FLOW)/1_place_nets.txt
	$(call clock_timed,CLOCK_MOVES=$(CLOCK_MOVES) CLOCK_CLONES=$(CLOCK_CLONES) \
		$(call layout,$(CLOCK_HOME)/place.tcl,$(GRID_FINAL),$(CLOCK_FLOW)/1_place),place)
	@test -f $(CLOCK_FLOW)/1_place_nets.txt || { echo "place: no list of nets"; exit 1; }

# SECOND CUTS
# They follow the moves, so that the stacks that get a second cut are those beside each stage's new place.
INPUTS_clock_cuts = $(CLOCK_FLOW)/1_place.odb $(CLOCK_CUTS) $(CLOCK_HOME)/cuts.tcl $(CLOCK_SCRIPTS)
$(CLOCK_FLOW)/cuts.sum: $(CLOCK_FLOW)/1_place.odb
$(CLOCK_FLOW)/2_cuts.odb: $(CLOCK_FLOW)/cuts.sum
	@rm -f $(CLOCK_FLOW)/2_cuts_nets.txt $(CLOCK_FLOW)/2_cuts_shapes.txt
	$(call clock_timed,CLOCK_CELLS=$(CLOCK_CUTS) \
		$(call layout,$(CLOCK_HOME)/cuts.tcl,$(CLOCK_FLOW)/1_place,$(CLOCK_FLOW)/2_cuts),cuts)
	@test -f $(CLOCK_FLOW)/2_cuts_nets.txt || { echo "cuts: no list of cut nets"; exit 1; }
	@test -f $(CLOCK_FLOW)/2_cuts_shapes.txt || { echo "cuts: no list of shapes"; exit 1; }

# ROUTING
CLOCK_NET_LISTS := $(CLOCK_FLOW)/1_place_nets.txt $(CLOCK_FLOW)/2_cuts_nets.txt
INPUTS_clock_route = $(CLOCK_FLOW)/2_cuts.odb $(CLOCK_NET_LISTS) $(FUNC_SDC) $(CLOCK_HOME)/route.tcl $(CLOCK_SCRIPTS)
$(CLOCK_FLOW)/route.sum: $(CLOCK_FLOW)/2_cuts.odb
$(CLOCK_FLOW)/3_route.odb: $(CLOCK_FLOW)/route.sum
	$(call clock_timed,ECO_NETS="$(CLOCK_NET_LISTS)" \
		$(call layout,$(CLOCK_HOME)/route.tcl,$(CLOCK_FLOW)/2_cuts,$(CLOCK_FLOW)/3_route),route)

# HOLD REPAIR
INPUTS_clock_repair = $(CLOCK_FLOW)/3_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(CLOCK_HOME)/repair.tcl $(CLOCK_SCRIPTS)
$(CLOCK_FLOW)/repair.sum: $(CLOCK_FLOW)/3_route.odb
$(CLOCK_FLOW)/4_repair.odb: $(CLOCK_FLOW)/repair.sum
	$(call clock_timed,$(call layout,$(CLOCK_HOME)/repair.tcl,$(CLOCK_FLOW)/3_route,$(CLOCK_FLOW)/4_repair),repair)

# FINISH
# Scan chains keep their flops and order, since only clock buffers move or are added.
INPUTS_clock_finish = $(CLOCK_FLOW)/4_repair.odb $(GRID_FINAL).def $(FUNC_SDC) $(SHIFT_SDC) $(CLOCK_HOME)/finish.tcl \
	$(CLOCK_SCRIPTS)
$(CLOCK_FLOW)/finish.sum: $(CLOCK_FLOW)/4_repair.odb
$(CLOCK_FINAL).def: $(CLOCK_FLOW)/finish.sum
	$(call clock_timed,ECO_START=$(GRID_FINAL) \
		$(call layout,$(CLOCK_HOME)/finish.tcl,$(CLOCK_FLOW)/4_repair,$(CLOCK_FLOW)/5_finish),finish)
	@mkdir -p $(@D)
	cp $(CLOCK_FLOW)/5_finish.odb $(CLOCK_FINAL).odb
	cp $(CLOCK_FLOW)/5_finish.v $(CLOCK_FINAL).v
	cp $(GRID_FINAL)_chains.txt $(CLOCK_FINAL)_chains.txt
	cp $(CLOCK_FLOW)/5_finish.def $(CLOCK_FINAL).def

# GDS
INPUTS_clock_gds = $(CLOCK_FINAL).def flow/gds.py
$(CLOCK_FLOW)/gds.sum: $(CLOCK_FINAL).def
$(CLOCK_FINAL).gds: $(CLOCK_FLOW)/gds.sum
	$(call clock_timed,$(PYTHON) flow/gds.py --def $(CLOCK_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top spinet_fft \
		--allow-empty $(GDS_EMPTY) $@,gds)

# VIEWS
INPUTS_clock_views = $(CLOCK_FINAL).def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(CLOCK_FLOW)/views.sum: $(CLOCK_FINAL).def
clock-views: $(CLOCK_VIEWS)/spinet_fft.fast.lib
$(CLOCK_VIEWS)/spinet_fft.fast.lib: $(CLOCK_FLOW)/views.sum
	$(call clock_timed,VIEW_CORNER=slow VIEW_DIR=$(CLOCK_VIEWS) $(call layout,flow/views.tcl,$(CLOCK_FINAL),),views_slow)
	$(call clock_timed,VIEW_CORNER=typical VIEW_DIR=$(CLOCK_VIEWS) $(call layout,flow/views.tcl,$(CLOCK_FINAL),),views_typical)
	$(call clock_timed,VIEW_CORNER=fast VIEW_DIR=$(CLOCK_VIEWS) $(call layout,flow/views.tcl,$(CLOCK_FINAL),),views_fast)

clock-views-commit: $(CLOCK_VIEWS)/spinet_fft.fast.lib
	mkdir -p $(CLOCK_COMMITTED_VIEWS)
	cp $(addprefix $(CLOCK_VIEWS)/,$(COMMITTED_VIEWS)) $(CLOCK_COMMITTED_VIEWS)/

# FROZEN TABLE
# Generated from the kept layout's lists of moved and added cells.
CLOCK_FROZEN := signoff/clock_hotspots_frozen_$(GRADE).toml
clock-frozen: $(CLOCK_FINAL).def scripts/clock_frozen.py
	$(PYTHON) scripts/clock_frozen.py --start $(GRID_FINAL).def --moved $(CLOCK_FLOW)/5_finish_moved.txt \
		--added $(CLOCK_FLOW)/5_finish_added.txt --removed $(CLOCK_FLOW)/5_finish_removed.txt \
		--clones $(CLOCK_CLONES) $(CLOCK_FROZEN)

# SIGN-OFF OF THE REVISION
clock-signoff: $(CLOCK_FINAL).gds $(ECO_NETLIST) $(CLOCK_VIEWS)/spinet_fft.fast.lib $(ECO_DESIGN)
	$(CLOCK_SIGNOFF) --out $(CLOCK_OUT) $(SIGNOFF_FLAGS)

clock-own-checks: $(CLOCK_FINAL).def $(ECO_DESIGN)
	$(PYTHON) scripts/scan_flush.py $(CLOCK_FINAL).v --chains $(CLOCK_FINAL)_chains.txt --out $(CLOCK_DIR)/checks/scan
	$(PYTHON) scripts/reset_x.py --rtl-root $(ECO_SRC) --out $(CLOCK_DIR)/checks/reset_x
	$(PYTHON) scripts/reset_x.py --netlist $(CLOCK_FINAL).v --out $(CLOCK_DIR)/checks/reset_x_netlist
	$(PYTHON) scripts/targets.py --def $(CLOCK_FINAL).def --reports $(CLOCK_FLOW)/5_finish --grade $(GRADE) \
		--run $(CLOCK_OUT)

clock-config:
	signoff validate $(CLOCK_CONFIG)
	$(CLOCK_SIGNOFF) --only lock --out build/signoff/$(CLOCK_RUN)_lock

# EARLIER REVISIONS
# The final DEFs of the frozen, per-pass saturation and power-grid revisions of the grade must be those that their
# releases recorded.
check-final-defs-clock: $(FINAL).def $(ECO_FINAL).def $(GRID_FINAL).def
	@mkdir -p $(CLOCK_DIR)
	grep -E '^[0-9a-f]{32}  ($(FINAL)|$(ECO_FINAL)|$(GRID_FINAL))\.def$$' $(FINAL_DEF_SUMS) > $(CLOCK_DIR)/final_def.md5
	@test $$(wc -l < $(CLOCK_DIR)/final_def.md5) -eq 3 || { echo "$(FINAL_DEF_SUMS) lacks a row of the grade"; exit 1; }
	md5sum -c $(CLOCK_DIR)/final_def.md5
