PYTHON ?= python3
FLOW := build/flow
SYNTH_DIR := $(FLOW)/synth
NETLIST := $(SYNTH_DIR)/spinet_fft.synth.v
FUNC_SDC := constraints/spinet_fft.func.sdc
SHIFT_SDC := constraints/spinet_fft.shift.sdc
SIGNOFF_CONFIG ?= signoff/spinet_fft.toml
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/config.tcl flow/common.tcl

include tools/tools.mk

.PHONY: all synth floorplan scan place early equiv check-floorplan check pin-order model vectors vectors-check bench function test clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage reruns only when the contents of its inputs change, whatever their dates: each stage depends on a sum
# file that is rewritten only when the sum differs.
$(FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(INPUTS_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Each stage logs to its own file and appends its time in seconds.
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

# CHECKS
INPUTS_equiv = $(FLOW)/4_place.odb $(NETLIST) $(SYNTH_RTL) $(FLOW_COMMON) $(TOOL_INPUTS)
$(FLOW)/equiv.sum: $(FLOW)/4_place.odb
equiv: $(FLOW)/equiv/passed
$(FLOW)/equiv/passed: $(FLOW)/equiv.sum
	$(call timed,$(call prove,$(FLOW)/4_place.v,$(SYNTH_DIR)/stages,$(FLOW)/equiv,$(SYNTH_RTL)),equiv)

INPUTS_early = $(FLOW)/4_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) signoff/spinet_fft.limits.toml design.json
$(FLOW)/early.sum: $(FLOW)/4_place.odb
early: $(FLOW)/early.passed
$(FLOW)/early.passed: $(FLOW)/early.sum
	$(call timed,signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.def,early)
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

# Sign-off's function checks on the RTL: the lock, design.json, every bench run and the mutants.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

test: model vectors-check function

check: test check-floorplan equiv early

clean-flow:
	rm -rf $(FLOW)

FORCE:
