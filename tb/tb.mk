TB_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TB_DIR)/../tools/tools.mk
include $(TB_DIR)/../tools/sim.mk

# BENCH
# The sign-off command builds this bench with Verilator and runs it once for
# every plusargs entry of the bench in design.json. These targets do the same
# outside it. The kit has no model of its LVT clock gate, so kit_cells.sv
# stands in here; the sign-off command brings its own.
TB_TOP := qpc_tb
TB_BUILD := build/tb
TB_SOURCES := $(addprefix $(TB_DIR)/,qpc_ref.sv qpc_sched.sv qpc_agent.sv qpc_axi.sv qpc_tb.sv)
TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_MODELS := $(wildcard rtl/sim/*.v) $(TB_DIR)/kit_cells.sv
TB_PERIOD_NS := 1.0
TB_VERILATOR := verilator
TB_VFLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH
BENCH_RUN ?= +test=smoke

# $(call tb_build,OBJ_DIR,RTL_FILES)
define tb_build
	@mkdir -p $(1)
	$(TB_VERILATOR) $(TB_VFLAGS) --top $(TB_TOP) -Mdir $(1) -o $(TB_TOP) $(2) $(TB_MODELS) $(TB_SOURCES) > $(1).log 2>&1 \
	  || { grep -m 20 '%Error' $(1).log; exit 1; }
endef

# $(call tb_runs,COMMAND,LOG_DIR,PLUSARGS_LINES) runs the bench once per line
# and passes when every run ends on BENCH PASS.
define tb_runs
	@mkdir -p $(2)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(TB_PERIOD_NS) > $(2)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -n 1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(2)/$$name.log; then failed=1; fi; \
	  printf '%-22s %-20s %6.2f s\n' "$$name" "$${verdict:-no verdict}" "$$seconds"; \
	done < <($(3)); \
	exit $$failed
endef

TB_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# OPEN CASES
# A run that fails on the design goes in TB_CASES, one quoted plusargs entry
# each, and stays out of the bench in design.json until the design passes
# it. It then moves to the bench's plusargs.
TB_CASES :=
TB_CASE_PLUSARGS = printf '%s\n' $(TB_CASES)

.PHONY: bench bench-build bench-run bench-cases bench-tracker bench-sim bench-sim-all

bench-build: $(TB_BUILD)/obj/$(TB_TOP)

$(TB_BUILD)/obj/$(TB_TOP): $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	$(call tb_build,$(TB_BUILD)/obj,$(TB_RTL))

bench: $(TB_BUILD)/obj/$(TB_TOP)
	$(call tb_runs,$<,$(TB_BUILD)/logs,$(TB_PLUSARGS))

bench-run: $(TB_BUILD)/obj/$(TB_TOP)
	$(call tb_runs,$<,$(TB_BUILD)/logs,echo '$(BENCH_RUN)')

ifeq ($(strip $(TB_CASES)),)
bench-cases:
	@echo "bench-cases: no open case, every bench run is in design.json"
else
bench-cases: $(TB_BUILD)/obj/$(TB_TOP)
	$(call tb_runs,$<,$(TB_BUILD)/case_logs,$(TB_CASE_PLUSARGS))
endif

# TRACKER SIZES
# The bench cannot override parameters, so the tracker case runs on a copy of
# the slice whose default size is changed.
TB_TRACKER_SIZES := 8 24

$(TB_BUILD)/tracker_%/qpc_slice.sv: rtl/qpc_slice.sv
	@mkdir -p $(dir $@)
	sed -E 's/(parameter int TRACKER_ENTRIES = )[0-9]+/\1$*/' $< > $@
	@grep -q 'parameter int TRACKER_ENTRIES = $*$$' $@ || { echo "TRACKER_ENTRIES not found in $<"; exit 1; }

$(TB_BUILD)/tracker_%/obj/$(TB_TOP): $(TB_BUILD)/tracker_%/qpc_slice.sv $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	$(call tb_build,$(TB_BUILD)/tracker_$*/obj,$(patsubst rtl/qpc_slice.sv,$<,$(TB_RTL)))

bench-tracker: $(TB_TRACKER_SIZES:%=bench-tracker-%)

bench-tracker-%: $(TB_BUILD)/tracker_%/obj/$(TB_TOP)
	@echo "TRACKER_ENTRIES $*"
	$(call tb_runs,$<,$(TB_BUILD)/tracker_$*/logs,echo '+test=tracker')

.PRECIOUS: $(TB_BUILD)/tracker_%/qpc_slice.sv $(TB_BUILD)/tracker_%/obj/$(TB_TOP)

# FOUR-STATE RUNS
# The simulator compiles as it runs, which is quicker for one run, and shows
# unknown values that Verilator cannot.
$(TB_BUILD)/sim.f: $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	@mkdir -p $(dir $@)
	@printf '$(CURDIR)/%s\n' $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) > $@

bench-sim: $(TB_BUILD)/sim.f
	$(call tb_runs,$(call SIM_BENCH,$(TB_TOP),$<),$(TB_BUILD)/sim_logs,echo '$(BENCH_RUN)')

bench-sim-all: $(TB_BUILD)/sim.f
	$(call tb_runs,$(call SIM_BENCH,$(TB_TOP),$<),$(TB_BUILD)/sim_logs,$(TB_PLUSARGS))
