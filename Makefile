# QP context cache: RTL, bench, layout and sign-off of qpc_slice and qpc_cache
SHELL := /bin/bash

# A stage that fails leaves no database for the next call to build on
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include tb/tb.mk
include model/model.mk
include checks/checks.mk
include checks/timing.mk
include checks/top_check.mk

SIGNOFF := signoff
SLICE_CONFIG_TOML := signoff/qpc_slice.toml
TOP_CONFIG_TOML := signoff/qpc_cache.toml

# FUNCTION CHECKS
# Lock, design, bench, mutants and coverage of each level, each in a folder of its own.
ci-function-slice:
	$(SIGNOFF) run $(SLICE_CONFIG_TOML) --only lock,design,bench,mutants,coverage --out build/ci/signoff_slice

ci-function-top:
	$(SIGNOFF) run $(TOP_CONFIG_TOML) --only lock,design,bench,mutants,coverage --out build/ci/signoff_top

# EARLY CHECKS
# Constraints and taps of the slice on the DEF that the CI flow placed, and
# of the top on its synthesized netlist.
ci-early-slice:
	@test -f $(SLICE_CI_DEF) || $(MAKE) --no-print-directory ci-slice-place
	$(SIGNOFF) run $(SLICE_CONFIG_TOML) --early $(SLICE_CI_DEF) --out build/ci/early_slice

ci-early-top: top-synth
	$(SIGNOFF) run $(TOP_CONFIG_TOML) --early $(TOP_NETLIST) --out build/ci/early_top

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS and its views, the sign-off command on each,
# and the project's own checks. Each step runs whatever the last one failed on, and the
# target fails at the end if any step failed. The slice's sign-off and checks run beside
# the top's layout, which needs only the slice's views; the top's sign-off reads the
# slice's report, so it comes last.
SIGNOFF_SLICE_STEPS := slice-signoff slice-own-checks slice-layer-rc scan-shift-slice scan-shift-broken
SIGNOFF_TOP_STEPS := top-signoff top-own-checks top-layer-rc scan-shift-top flat-timing reset-x reset-x-broken

signoff:
	@mkdir -p build/ci
	@status=0; \
	checks/ci.sh slice-views || status=1; \
	checks/ci.sh $(SIGNOFF_SLICE_STEPS) > build/ci/signoff_slice_steps.log 2>&1 & slice_steps=$$!; \
	checks/ci.sh top-views || status=1; \
	wait $$slice_steps || status=1; \
	cat build/ci/signoff_slice_steps.log; \
	checks/ci.sh $(SIGNOFF_TOP_STEPS) || status=1; \
	exit $$status

# TOP PLACEMENT
# The top from a clean folder through placement with its scan chains, and the floorplan
# and scan check on the placed DEF. The slices enter as views of the slice that the CI
# flow placed, which have the routed slice's outline and pins.
TOP_CI := build/top/ci

ci-top-place:
	@test -f $(SLICE_CI_DEF) || $(MAKE) --no-print-directory ci-slice-place
	@rm -rf $(TOP_CI)
	@$(MAKE) --no-print-directory SLICE_OUT=$(SLICE_CI) THREADS=$(THREADS) slice-abstract-placed
	@$(MAKE) --no-print-directory TOP_OUT=$(TOP_CI) TOP_SLICE_VIEWS=$(SLICE_CI)/abstract_placed THREADS=$(THREADS) \
		top-place top-check

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from their routed databases.
views: slice-views top-views

CI_STEPS := ci-function-slice ci-function-top ci-slice-place ci-slice-equiv ci-early-slice ci-early-top ci-top-place

ci:
	checks/ci.sh $(CI_STEPS)

help:
	@echo "make ci            what CI runs: function checks, slice flow through global placement, equivalence, early checks"
	@echo "make signoff       every level to GDS, the sign-off command and the project's own checks"
	@echo "make views         hand-off views of the slice and the top: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make slice-groute  slice through global route; make top-groute likewise for the top"
	@echo "make bench         every bench run in the bench simulator outside sign-off"
	@echo "make model         the protocol models (needs the Debian package rumur)"

.PHONY: signoff views ci ci-top-place ci-function-slice ci-function-top ci-early-slice ci-early-top help
