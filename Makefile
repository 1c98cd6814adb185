PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/spinet_fft.toml

# SPEED GRADE
# The core clock in MHz. The default grade, 1000, builds in build/ and keeps its views under views/; the 1200 MHz
# grade builds in build/1200/ and keeps its views under views/1200/. The constraints take the core period from
# SPINET_GRADE, and sign-off takes the grade with -D.
GRADE ?= 1000
GRADES := 1000 1200
ifneq ($(words $(filter $(GRADE),$(GRADES))),1)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
# Sign-off runs the bench and the power workload at the period of design.json's first clock, so the faster grade
# has a copy of design.json with its core period, written by scripts/grade_design.py.
ifeq ($(GRADE),1000)
GRADE_DIR := build
COMMITTED_VIEW_DIR := views
RUN_NAME := spinet_fft
DESIGN := design.json
else
GRADE_DIR := build/$(GRADE)
COMMITTED_VIEW_DIR := views/$(GRADE)
RUN_NAME := spinet_fft_$(GRADE)
DESIGN := $(GRADE_DIR)/design.json
$(DESIGN): design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --grade $(GRADE) design.json $@
endif
export SPINET_GRADE := $(GRADE)
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -D grade=$(GRADE)
# The whole run's folder; a release run is given one of its own.
SIGNOFF_OUT ?= build/signoff/$(RUN_NAME)

FLOW := $(GRADE_DIR)/flow
SYNTH_DIR := $(FLOW)/synth
NETLIST := $(SYNTH_DIR)/spinet_fft.synth.v
FUNC_SDC := constraints/spinet_fft.func.sdc
SHIFT_SDC := constraints/spinet_fft.shift.sdc
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/config.tcl flow/common.tcl

include tools/tools.mk

.PHONY: all synth floorplan scan place cts route finish gds views views-commit picture signoff signoff-frozen signoff-timing early equiv check-floorplan check \
	pin-order model vectors vectors-check bench function own-checks workload-power test clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage reruns only when the contents of its inputs change, whatever their dates. Each stage depends on a sum
# file that is rewritten only when the sum differs.
$(FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(INPUTS_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Each stage writes its log under build/flow/logs and appends its run time in seconds to times.txt.
define timed
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	  { $(1); } > $(FLOW)/logs/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(FLOW)/logs/$(2).log; exit $$status; fi
endef

# SYNTHESIS
# Synthesis reads a copy of the RTL, which the equivalence check reads too, so that both see the same text.
INPUTS_synth = $(RTL) design.json $(FUNC_SDC) $(FLOW_COMMON) $(TOOL_INPUTS)
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/,$(RTL))
synth: $(NETLIST)
$(NETLIST): $(FLOW)/synth.sum
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR) && cp --parents $(RTL) $(SYNTH_DIR)/
	$(call timed,$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL)),synth)

# FLOORPLAN
INPUTS_floorplan = $(NETLIST) $(FUNC_SDC) constraints/pin_order.txt flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl \
	$(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/floorplan.sum: $(NETLIST)
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.sum
	$(call timed,FLOW_NETLIST=$(NETLIST) $(call layout,flow/floorplan.tcl,,$(FLOW)/2_floorplan),floorplan)

pin-order:
	$(PYTHON) flow/pin_order.py constraints/pin_order.txt

# SCAN
INPUTS_scan = $(FLOW)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/scan.sum: $(FLOW)/2_floorplan.odb
scan: $(FLOW)/3_scan.odb
$(FLOW)/3_scan.odb: $(FLOW)/scan.sum
	$(call timed,$(call layout,flow/scan_swap.tcl,$(FLOW)/2_floorplan,$(FLOW)/3_scan),scan)

# PLACEMENT
INPUTS_place = $(FLOW)/3_scan.odb $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/place.sum: $(FLOW)/3_scan.odb
place: $(FLOW)/4_place.odb
$(FLOW)/4_place.odb: $(FLOW)/place.sum
	$(call timed,$(call layout,flow/place.tcl,$(FLOW)/3_scan,$(FLOW)/4_place),place)

# CLOCK TREE
INPUTS_cts = $(FLOW)/4_place.odb $(FUNC_SDC) flow/cts.tcl flow/reports.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/cts.sum: $(FLOW)/4_place.odb
cts: $(FLOW)/5_cts.odb
$(FLOW)/5_cts.odb: $(FLOW)/cts.sum
	$(call timed,$(call layout,flow/cts.tcl,$(FLOW)/4_place,$(FLOW)/5_cts),cts)

# ROUTING
# The overflow table of the global route, by layer, is kept beside the stage's reports.
INPUTS_route = $(FLOW)/5_cts.odb $(FUNC_SDC) flow/route.tcl flow/reports.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/route.sum: $(FLOW)/5_cts.odb
route: $(FLOW)/6_route.odb
$(FLOW)/6_route.odb: $(FLOW)/route.sum
	$(call timed,$(call layout,flow/route.tcl,$(FLOW)/5_cts,$(FLOW)/6_route),route)
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW)/logs/route.log > $(FLOW)/6_route_overflow.rpt
	@grep -q '^Total' $(FLOW)/6_route_overflow.rpt || { echo "route: no overflow table in the log"; exit 1; }

# FINISH
# The ECO stage repairs the routed database on extracted wires, and its result is the final layout.
FINAL := $(FLOW)/final/spinet_fft
INPUTS_eco = $(FLOW)/6_route.odb $(FUNC_SDC) flow/eco.tcl flow/reports.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/eco.sum: $(FLOW)/6_route.odb
finish: $(FINAL).def
$(FINAL).def: $(FLOW)/eco.sum
	$(call timed,$(call layout,flow/eco.tcl,$(FLOW)/6_route,$(FLOW)/7_eco),eco)
	@mkdir -p $(@D)
	cp $(FLOW)/7_eco.odb $(FINAL).odb
	cp $(FLOW)/7_eco.v $(FINAL).v
	cp $(FLOW)/7_eco.def $(FINAL).def

# GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS := L R SL
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
GDS_CELLS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The platform ships no layout of fakeram7_2048x39. It stays an empty cell, which sign-off takes by its LEF pins.
GDS_EMPTY := fakeram7_2048x39
INPUTS_gds = $(FINAL).def flow/gds.py
$(FLOW)/gds.sum: $(FINAL).def
gds: $(FINAL).gds
$(FINAL).gds: $(FLOW)/gds.sum
	$(call timed,$(PYTHON) flow/gds.py --def $(FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top spinet_fft \
		--allow-empty $(GDS_EMPTY) $@,gds)

# VIEWS
# Each corner's views are written by a separate session.
VIEWS := $(GRADE_DIR)/views
INPUTS_views = $(FINAL).def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/views.sum: $(FINAL).def
views: $(VIEWS)/spinet_fft.fast.lib
$(VIEWS)/spinet_fft.fast.lib: $(FLOW)/views.sum
	$(call timed,VIEW_CORNER=slow VIEW_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(FINAL),),views_slow)
	$(call timed,VIEW_CORNER=typical VIEW_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(FINAL),),views_typical)
	$(call timed,VIEW_CORNER=fast VIEW_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(FINAL),),views_fast)

# The LEF, the timing models and the pin order are committed under views/, and sign-off compares them with the
# ones just built.
COMMITTED_VIEWS := spinet_fft.lef spinet_fft.slow.lib spinet_fft.typical.lib spinet_fft.fast.lib spinet_fft.pins.txt
views-commit: $(VIEWS)/spinet_fft.fast.lib
	mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/

# PICTURE
# The cells are shaded by unit, which scripts/units.py finds from the netlist's connections.
picture: doc/layout.png
doc/layout.png: $(FINAL).def $(FINAL).v flow/picture.py scripts/units.py
	$(PYTHON) flow/picture.py --def $(FINAL).def --netlist $(FINAL).v $@

# DROP MAPS
# The maps read the copy of the layout that the run keeps, so that the run's pins and the layout's cells match.
IR_RUN ?= build/signoff/$(RUN_NAME)
.PHONY: ir-map
ir-map:
	$(PYTHON) scripts/ir_map.py $(IR_RUN) --out $(GRADE_DIR)/pictures

# SIGN-OFF
# The grade has four revisions, each built from the one before: the frozen layout that the stages above leave
# (release 1.2), the per-pass saturation ECO (release 1.3), the power-grid ECO (release 1.4) and the command ECO
# (release 1.6). make signoff builds the newest, checks that the final DEFs of the three earlier ones are those
# that their releases recorded, signs it off in a whole run of about an hour and runs the project's checks on its
# layout. REVISION=frozen, sat_passes or grid_hotspots signs off an earlier revision instead, with its own checks.
# SIGNOFF_FLAGS passes --record or --release, and -j. The run folders are SIGNOFF_OUT, ECO_OUT, GRID_OUT and
# CMD_OUT, in the order of the revisions. The clock-stage ECO of release 1.5 (eco/clock_hotspots) was built on
# release 1.4 and is not part of this chain.
REVISION ?= cmd_handshake
REVISIONS := frozen sat_passes grid_hotspots cmd_handshake
ifneq ($(words $(filter $(REVISION),$(REVISIONS))),1)
$(error REVISION=$(REVISION) is not one of $(REVISIONS))
endif
REVISION_SIGNOFF_frozen := signoff-frozen
REVISION_CHECKS_frozen := own-checks
REVISION_SIGNOFF_sat_passes := eco-signoff
REVISION_CHECKS_sat_passes := eco-own-checks
REVISION_SIGNOFF_grid_hotspots := check-final-defs grid-signoff
REVISION_CHECKS_grid_hotspots := grid-own-checks
REVISION_SIGNOFF_cmd_handshake := check-final-defs-cmd cmd-signoff
REVISION_CHECKS_cmd_handshake := cmd-own-checks
signoff: $(REVISION_SIGNOFF_$(REVISION))
	$(MAKE) $(REVISION_CHECKS_$(REVISION))

signoff-frozen: $(FINAL).gds $(NETLIST) $(VIEWS)/spinet_fft.fast.lib $(DESIGN)
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The project's checks on the final layout: a shift through every scan chain, the four-state power-up, and
# the targets that sign-off does not judge.
own-checks: $(FINAL).def
	$(PYTHON) scripts/scan_flush.py $(FINAL).v --chains $(FLOW)/4_place_chains.txt
	$(PYTHON) scripts/reset_x.py
	$(PYTHON) scripts/reset_x.py --netlist $(FINAL).v
	$(PYTHON) scripts/targets.py --def $(FINAL).def --reports $(FLOW)/7_eco --grade $(GRADE) \
		--run $(SIGNOFF_OUT)

# The sustained workload's power and drop on the same layout, for comparison with the virus's.
workload-power: $(FINAL).gds $(NETLIST) $(DESIGN)
	$(PYTHON) scripts/workload_config.py --grade $(GRADE) build/signoff/$(RUN_NAME)_workload.toml
	signoff run build/signoff/$(RUN_NAME)_workload.toml -D grade=$(GRADE) --only power,ir --out build/signoff/$(RUN_NAME)_workload

signoff-timing: $(FINAL).def $(NETLIST) $(DESIGN)
	$(SIGNOFF) --only slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff/$(RUN_NAME)_timing

# CHECKS
INPUTS_equiv = $(FLOW)/4_place.odb $(NETLIST) $(SYNTH_RTL) $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/equiv.sum: $(FLOW)/4_place.odb
equiv: $(FLOW)/equiv/passed
$(FLOW)/equiv/passed: $(FLOW)/equiv.sum
	$(call timed,$(call prove,$(FLOW)/4_place.v,$(SYNTH_DIR)/stages,$(FLOW)/equiv,$(SYNTH_RTL)),equiv)

INPUTS_early = $(FLOW)/4_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) signoff/spinet_fft.limits.toml \
	signoff/grade_$(GRADE).toml $(DESIGN)
$(FLOW)/early.sum: $(FLOW)/4_place.odb $(DESIGN)
early: $(FLOW)/early.passed
$(FLOW)/early.passed: $(FLOW)/early.sum
	$(call timed,$(SIGNOFF) --early $(FLOW)/4_place.def,early)
	@grep -E '^SIGNOFF' $(FLOW)/logs/early.log | tail -1
	@touch $@

check-floorplan: $(FLOW)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/4_place.def

# MODEL AND BENCH
model:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_cases.py

vectors-check:
	$(PYTHON) model/spinet_model.py tests/cases

bench:
	tb/run_bench.sh

# Sign-off's function checks on the RTL: the lock, design.json, every bench run, coverage (from RTL freeze on) and
# the mutants.
function: $(DESIGN)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

test: model vectors-check function

# The faster grade's constraints and placement are checked too, in its own build folder. The function checks of the
# RTL and of the two functional ECO revisions' patched copies run side by side. The power-grid and command
# revisions' configurations are read and their locks compared for both grades.
check: model vectors-check check-floorplan equiv early grid-config cmd-config
	$(MAKE) -j 3 function eco-function cmd-function
	$(MAKE) GRADE=1200 check-floorplan early grid-config cmd-config

clean-flow:
	rm -rf $(FLOW)

FORCE:

include eco/sat_passes/eco.mk
include eco/grid_hotspots/eco.mk
include eco/cmd_handshake/eco.mk
