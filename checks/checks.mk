CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(CHECKS_DIR)/../tools/tools.mk
include $(CHECKS_DIR)/../tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow

# SCAN SHIFT
# Every chain shifts a flush of zeros, a flush of ones and a pattern in the
# simulator, at gate level with the kit's cell models, and scan_out is compared
# cycle by cycle with what went in a chain length earlier.
SCAN_SCRIPT := $(CHECKS_DIR)/scan/scan_shift.py
SCAN_BUILD := build/scan
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(wildcard rtl/sim/*.v)
SCAN_SLICE_NETLIST ?= build/slice/final/qpc_slice.v
SCAN_SLICE_CHAINS ?= build/slice/pnr/reports/scan_chains.txt
SCAN_TOP_NETLIST ?= build/top/final/qpc_cache.v
SCAN_TOP_CHAINS ?= build/top/pnr/reports/scan_chains.txt
SCAN_CUT ?= 5:178

# $(call scan_shift,RUN_NAME,PREPARE_OPTIONS[,any]) writes the bench, runs it
# and compares, leaving the verdict in check.txt. A third argument keeps a
# failure from stopping make.
define scan_shift
	@mkdir -p $(SCAN_BUILD)/$(1)
	python3 $(SCAN_SCRIPT) prepare --out $(SCAN_BUILD)/$(1) --cells $(SCAN_CELLS) --models $(SCAN_MODELS) $(2)
	$(call SIM_BENCH,scan_shift_tb,$(SCAN_BUILD)/$(1)/sim.f) > $(SCAN_BUILD)/$(1)/sim.log 2>&1 \
	  || echo "simulator exit $$?, see $(SCAN_BUILD)/$(1)/sim.log"
	@python3 $(SCAN_SCRIPT) check --out $(SCAN_BUILD)/$(1) --log $(SCAN_BUILD)/$(1)/sim.log > $(SCAN_BUILD)/$(1)/check.txt; \
	  status=$$?; \
	  cat $(SCAN_BUILD)/$(1)/check.txt; \
	  $(if $(3),true,exit $$status)
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-broken

scan-shift-slice:
	$(call scan_shift,slice,--top qpc_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS))

# Both levels shift their routed netlists as delivered. The top's netlist holds
# the slices as black boxes, so the slice's netlist and chain list are read with it.
scan-shift-top:
	$(call scan_shift,top,--top qpc_cache --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS))

# The same check on a copy of the slice with one scan input left open must
# fail, and this target passes only then.
scan-shift-broken: scan-shift-slice
	$(call scan_shift,broken,--top qpc_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) --cut $(SCAN_CUT),any)
	@echo "intact slice: $$(tail -n 1 $(SCAN_BUILD)/slice/check.txt)"
	@echo "cut slice:    $$(tail -n 1 $(SCAN_BUILD)/broken/check.txt)"
	@if grep -q '^SCAN FAIL' $(SCAN_BUILD)/broken/check.txt; then \
	  echo "SCAN BROKEN PASS: the cut chain was caught"; \
	else \
	  echo "SCAN BROKEN FAIL: the cut chain was not caught"; exit 1; \
	fi

# FOUR-STATE RESET
# The top's RTL starts from X with both resets low, and every valid and ready
# output must be known at each clk edge of the reset and of the 200 cycles
# after it. The run is made in functional mode and again with test_mode high.
RESETX_BUILD := build/resetx
RESETX_TOP := reset_x_tb
RESETX_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESETX_SOURCES := $(RESETX_RTL) $(wildcard rtl/sim/*.v) tb/kit_cells.sv tb/reset_x_tb.sv
RESETX_RUNS := functional:none test_mode:+test_mode
RESETX_BROKEN_RUNS := lkp_valid:+broken=lkp_valid no_reset:+broken=no_reset

$(RESETX_BUILD)/sim.f: $(RESETX_SOURCES)
	@mkdir -p $(dir $@)
	@printf '$(CURDIR)/%s\n' $^ > $@

# $(call reset_x,RUN_NAME:PLUSARGS ...) runs the bench once per entry and
# prints its lines. The plusargs "none" stands for no plusargs.
define reset_x
	@for run in $(1); do \
	  name=$${run%%:*}; \
	  args=$${run#*:}; \
	  [ "$$args" = none ] && args=; \
	  $(call SIM_BENCH,$(RESETX_TOP),$(RESETX_BUILD)/sim.f) $$args > $(RESETX_BUILD)/$$name.log 2>&1; \
	  echo "== $$name"; \
	  grep '^RESETX' $(RESETX_BUILD)/$$name.log || tail -n 20 $(RESETX_BUILD)/$$name.log; \
	done
endef

.PHONY: reset-x reset-x-broken

reset-x: $(RESETX_BUILD)/sim.f
	$(call reset_x,$(RESETX_RUNS))
	@for run in $(RESETX_RUNS); do \
	  grep -q '^RESETX PASS' $(RESETX_BUILD)/$${run%%:*}.log || { echo "RESETX: run $${run%%:*} did not pass"; exit 1; }; \
	done

# A sch_lkp_valid left at X, and a run that never asserts the resets, must
# both fail. A run that ends without a verdict counts as a miss.
reset-x-broken: $(RESETX_BUILD)/sim.f
	$(call reset_x,$(RESETX_BROKEN_RUNS))
	@for run in $(RESETX_BROKEN_RUNS); do \
	  grep -q '^RESETX FAIL' $(RESETX_BUILD)/$${run%%:*}.log || { echo "RESETX BROKEN FAIL: run $${run%%:*} was not caught"; exit 1; }; \
	done; \
	echo "RESETX BROKEN PASS: every broken run failed"
