# FUNCTIONAL ECO: COMMAND HANDSHAKE AFTER A FABRIC RESET, AND A REFUSED BIST_START
# The command revision of a grade is built in $(GRADE_DIR)/cmd from the grade's power-grid revision (release 1.4).
# Its RTL, bench, model and vectors are a copy of the released ones with the per-pass saturation patches and then
# the patches below applied. The netlist edit, placement, routing and repair scripts are those of the per-pass
# saturation ECO, run with this revision's settings.
CMD_HOME := eco/cmd_handshake
CMD_DIR := $(GRADE_DIR)/cmd
CMD_SRC := $(CMD_DIR)/src
CMD_FLOW := $(CMD_DIR)/flow
CMD_PATCHES := $(ECO_PATCHES) $(CMD_HOME)/rtl.patch $(CMD_HOME)/bench.patch
CMD_DESIGN := $(CMD_DIR)/design.json
CMD_SYNTH_DIR := $(CMD_DIR)/synth
CMD_NETLIST := $(CMD_SYNTH_DIR)/spinet_fft.synth.v
CMD_FINAL := $(CMD_DIR)/final/spinet_fft
CMD_VIEWS := $(CMD_DIR)/views
CMD_RUN := $(RUN_NAME)_cmd_handshake
CMD_CONFIG := signoff/cmd_handshake.toml
CMD_SIGNOFF := signoff run $(CMD_CONFIG) -D grade=$(GRADE)
CMD_OUT ?= build/signoff/$(CMD_RUN)
ifeq ($(GRADE),1000)
CMD_COMMITTED_VIEWS := views/cmd_handshake
else
CMD_COMMITTED_VIEWS := views/cmd_handshake/$(GRADE)
endif
CMD_RTL := $(addprefix $(CMD_SRC)/,$(RTL))
CMD_SCRIPTS := $(CMD_HOME)/settings.tcl $(ECO_HOME)/settings.tcl $(FLOW_COMMON) flow/reports.tcl $(TOOL_INPUTS)
CMD_ENV := ECO_SETTINGS=$(CMD_HOME)/settings.tcl

.PHONY: cmd-src cmd-synth cmd cmd-views cmd-views-commit cmd-frozen cmd-signoff cmd-own-checks cmd-function \
	cmd-config check-final-defs-cmd

cmd: $(CMD_FINAL).gds $(CMD_VIEWS)/spinet_fft.fast.lib

$(CMD_FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(INPUTS_cmd_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "cmd $* inputs changed"; fi

define cmd_timed
	@mkdir -p $(CMD_FLOW)/logs
	@start=$$(date +%s); \
	  { $(1); } > $(CMD_FLOW)/logs/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CMD_FLOW)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(CMD_FLOW)/logs/$(2).log; exit $$status; fi
endef

# PATCHED COPY
# As for the per-pass saturation revision: the released files are copied, every patch applied in order, the
# copy's bench pointed at the copy's vectors, and the patched model writes the vectors.
INPUTS_cmd_src = $(ECO_COPIED) $(CMD_PATCHES) $(CMD_HOME)/eco.mk
cmd-src: $(CMD_DESIGN)
$(CMD_SRC)/design.json: $(CMD_FLOW)/src.sum
	@rm -rf $(CMD_SRC) && mkdir -p $(CMD_SRC)
	cp --parents $(ECO_COPIED) $(CMD_SRC)/
	for patch in $(CMD_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(CMD_SRC) < $$patch || exit 1; done
	sed -i 's|"tests/cases"|"$(CMD_SRC)/tests/cases"|' $(CMD_SRC)/tb/spinet_fft_tb.sv
	grep -q '"$(CMD_SRC)/tests/cases"' $(CMD_SRC)/tb/spinet_fft_tb.sv
	$(call cmd_timed,(cd $(CMD_SRC) && $(PYTHON) model/gen_cases.py),vectors)

$(CMD_DESIGN): $(CMD_SRC)/design.json scripts/eco_design.py scripts/grade_design.py
	$(PYTHON) scripts/eco_design.py --grade $(GRADE) --source $(CMD_SRC) $@

# SYNTHESIS
INPUTS_cmd_synth = $(CMD_SRC)/design.json $(CMD_RTL) $(FUNC_SDC) $(FLOW_COMMON) $(TOOL_INPUTS)
$(CMD_FLOW)/synth.sum: $(CMD_SRC)/design.json
cmd-synth: $(CMD_NETLIST)
$(CMD_NETLIST): $(CMD_FLOW)/synth.sum
	$(call cmd_timed,$(call synthesize,$(CMD_SYNTH_DIR),$(CMD_RTL)),synth)

# NETLIST EDIT
# From the power-grid revision's final database, whose scan chains are the per-pass saturation revision's.
INPUTS_cmd_netlist = $(GRID_FINAL).def $(GRID_FINAL).odb $(CMD_NETLIST) $(GRID_FINAL)_chains.txt \
	$(ECO_HOME)/netlist.tcl scripts/eco_cones.py $(CMD_SCRIPTS)
$(CMD_FLOW)/netlist.sum: $(GRID_FINAL).def $(CMD_NETLIST)
$(CMD_FLOW)/1_netlist.odb: $(CMD_FLOW)/netlist.sum
	$(call cmd_timed,$(CMD_ENV) ECO_NETLIST=$(CMD_NETLIST) ECO_CHAINS_IN=$(GRID_FINAL)_chains.txt \
		$(call layout,$(ECO_HOME)/netlist.tcl,$(GRID_FINAL),$(CMD_FLOW)/1_netlist),netlist)

# PLACEMENT
CMD_ADDED := $(CMD_FLOW)/1_netlist_added.txt
CMD_NETS := $(CMD_FLOW)/1_netlist_nets.txt
INPUTS_cmd_place = $(CMD_FLOW)/1_netlist.odb $(ECO_HOME)/place.tcl $(CMD_SCRIPTS)
$(CMD_FLOW)/place.sum: $(CMD_FLOW)/1_netlist.odb
$(CMD_FLOW)/2_place.odb: $(CMD_FLOW)/place.sum
	$(call cmd_timed,$(CMD_ENV) ECO_ADDED=$(CMD_ADDED) \
		$(call layout,$(ECO_HOME)/place.tcl,$(CMD_FLOW)/1_netlist,$(CMD_FLOW)/2_place),place)

# ROUTING
INPUTS_cmd_route = $(CMD_FLOW)/2_place.odb $(FUNC_SDC) $(ECO_HOME)/route.tcl $(CMD_SCRIPTS)
$(CMD_FLOW)/route.sum: $(CMD_FLOW)/2_place.odb
$(CMD_FLOW)/3_route.odb: $(CMD_FLOW)/route.sum
	$(call cmd_timed,$(CMD_ENV) ECO_NETS=$(CMD_NETS) \
		$(call layout,$(ECO_HOME)/route.tcl,$(CMD_FLOW)/2_place,$(CMD_FLOW)/3_route),route)

# REPAIR AND FINISH
INPUTS_cmd_repair = $(CMD_FLOW)/3_route.odb $(FUNC_SDC) $(ECO_HOME)/repair.tcl $(CMD_SCRIPTS)
$(CMD_FLOW)/repair.sum: $(CMD_FLOW)/3_route.odb
$(CMD_FINAL).def: $(CMD_FLOW)/repair.sum
	$(call cmd_timed,$(CMD_ENV) ECO_ADDED=$(CMD_ADDED) ECO_NETS=$(CMD_NETS) \
		$(call layout,$(ECO_HOME)/repair.tcl,$(CMD_FLOW)/3_route,$(CMD_FLOW)/4_repair),repair)
	@mkdir -p $(@D)
	cp $(CMD_FLOW)/4_repair.odb $(CMD_FINAL).odb
	cp $(CMD_FLOW)/4_repair.v $(CMD_FINAL).v
	cp $(CMD_FLOW)/1_netlist_chains.txt $(CMD_FINAL)_chains.txt
	cp $(CMD_FLOW)/4_repair.def $(CMD_FINAL).def

INPUTS_cmd_gds = $(CMD_FINAL).def flow/gds.py
$(CMD_FLOW)/gds.sum: $(CMD_FINAL).def
$(CMD_FINAL).gds: $(CMD_FLOW)/gds.sum
	$(call cmd_timed,$(PYTHON) flow/gds.py --def $(CMD_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top spinet_fft \
		--allow-empty $(GDS_EMPTY) $@,gds)

# VIEWS
INPUTS_cmd_views = $(CMD_FINAL).def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(CMD_FLOW)/views.sum: $(CMD_FINAL).def
cmd-views: $(CMD_VIEWS)/spinet_fft.fast.lib
$(CMD_VIEWS)/spinet_fft.fast.lib: $(CMD_FLOW)/views.sum
	$(call cmd_timed,VIEW_CORNER=slow VIEW_DIR=$(CMD_VIEWS) $(call layout,flow/views.tcl,$(CMD_FINAL),),views_slow)
	$(call cmd_timed,VIEW_CORNER=typical VIEW_DIR=$(CMD_VIEWS) $(call layout,flow/views.tcl,$(CMD_FINAL),),views_typical)
	$(call cmd_timed,VIEW_CORNER=fast VIEW_DIR=$(CMD_VIEWS) $(call layout,flow/views.tcl,$(CMD_FINAL),),views_fast)

cmd-views-commit: $(CMD_VIEWS)/spinet_fft.fast.lib
	mkdir -p $(CMD_COMMITTED_VIEWS)
	cp $(addprefix $(CMD_VIEWS)/,$(COMMITTED_VIEWS)) $(CMD_COMMITTED_VIEWS)/

# SIGN-OFF OF THE REVISION
cmd-signoff: $(CMD_FINAL).gds $(CMD_NETLIST) $(CMD_VIEWS)/spinet_fft.fast.lib $(CMD_DESIGN)
	$(CMD_SIGNOFF) --out $(CMD_OUT) $(SIGNOFF_FLAGS)

cmd-own-checks: $(CMD_FINAL).def $(CMD_DESIGN)
	$(PYTHON) scripts/scan_flush.py $(CMD_FINAL).v --chains $(CMD_FINAL)_chains.txt --out $(CMD_DIR)/checks/scan
	$(PYTHON) scripts/reset_x.py --rtl-root $(CMD_SRC) --out $(CMD_DIR)/checks/reset_x
	$(PYTHON) scripts/reset_x.py --netlist $(CMD_FINAL).v --out $(CMD_DIR)/checks/reset_x_netlist
	$(PYTHON) scripts/targets.py --def $(CMD_FINAL).def --reports $(CMD_FLOW)/4_repair --grade $(GRADE) \
		--run $(CMD_OUT)

# Sign-off's function checks on the patched copy: the lock, its design description, every bench run and the
# mutants.
cmd-function: $(CMD_DESIGN)
	$(CMD_SIGNOFF) --only lock,design,bench,mutants --out build/signoff/$(CMD_RUN)_function

# The configuration is read with the grade's files and its lock compared, which needs no layout.
cmd-config:
	signoff validate $(CMD_CONFIG)
	$(CMD_SIGNOFF) --only lock --out build/signoff/$(CMD_RUN)_lock

# The [frozen] table of the revision's sign-off configuration, with the cells that the netlist edit removed. The
# swapped scan path cell keeps its place, which the table's placement item compares.
CMD_FROZEN := signoff/cmd_handshake_frozen_$(GRADE).toml
cmd-frozen: $(CMD_FLOW)/1_netlist.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --revision cmd_handshake --start $(GRID_FINAL).def \
		--removed $(CMD_FLOW)/1_netlist_removed.txt $(CMD_FROZEN)

# EARLIER REVISIONS
# The final DEFs of the frozen, per-pass saturation and power-grid revisions of the grade must be those that their
# releases recorded.
check-final-defs-cmd: $(FINAL).def $(ECO_FINAL).def $(GRID_FINAL).def
	@mkdir -p $(CMD_DIR)
	grep -E '^[0-9a-f]{32}  ($(FINAL)|$(ECO_FINAL)|$(GRID_FINAL))\.def$$' $(FINAL_DEF_SUMS) > $(CMD_DIR)/final_def.md5
	@test $$(wc -l < $(CMD_DIR)/final_def.md5) -eq 3 || { echo "$(FINAL_DEF_SUMS) lacks a row of the grade"; exit 1; }
	md5sum -c $(CMD_DIR)/final_def.md5
