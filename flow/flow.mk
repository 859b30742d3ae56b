FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk

# KIT
# The set-up scripts are written from the installed kit at every build.
# The generator rewrites only files whose content changed, so the stages
# behind them run again only then.
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
KIT_TCL := $(KIT_DIR)/kit.tcl

# Every kit file that the set-up reads is held to its SHA-256 in KIT_SUMS.
# After a deliberate kit update, make kit-sums records the new sums.
KIT_SUMS := $(FLOW_DIR)/kit/kit_files.sha256

$(KIT_TCL): FORCE
	@tclsh $(FLOW_DIR)/kit/make_kit.tcl $(KIT_PLATFORM) $(KIT_DIR) $(KIT_SUMS)

kit-sums:
	tclsh $(FLOW_DIR)/kit/make_kit.tcl -record $(KIT_PLATFORM) $(KIT_DIR) $(KIT_SUMS)

# BROKEN KIT
# A copy of the platform with one byte added to the layer RC script must stop
# the set-up with a message that names that file.
KIT_BROKEN = build/kit_broken

kit-broken:
	@rm -rf $(KIT_BROKEN) && mkdir -p $(KIT_BROKEN)
	@cp -r $(KIT_PLATFORM) $(KIT_BROKEN)/platform
	@echo >> $(KIT_BROKEN)/platform/setRC.tcl
	@tclsh $(FLOW_DIR)/kit/make_kit.tcl $(KIT_BROKEN)/platform $(KIT_BROKEN)/kit $(KIT_SUMS) > $(KIT_BROKEN)/make_kit.log 2>&1; \
		status=$$?; cat $(KIT_BROKEN)/make_kit.log; \
		test $$status -ne 0 || { echo "FAIL kit_broken: the changed kit passed"; exit 1; }; \
		grep -q 'setRC.tcl changed' $(KIT_BROKEN)/make_kit.log || { echo "FAIL kit_broken: setRC.tcl not named"; exit 1; }
	@echo "PASS kit_broken: the changed setRC.tcl stopped the set-up"

# STAMPS
# $(call stamp,FILE,INPUTS,WORDS) keeps in FILE the hash of the contents of
# the input files and of the words, and rewrites FILE only when that hash
# changes. A stage depends on its stamp, so it runs again when its inputs
# change in content, whatever their dates or the paths they are named by.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d ' ' -f 1; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run_logged,LOG,COMMAND) keeps the whole log and shows its end on failure.
define run_logged
	@mkdir -p $(dir $(1))
	@echo "  $(notdir $(1:.log=))"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

FORCE:

# $(call handoff_sdc,ENV,SOURCE,WRITTEN,PREFIX) writes the mode's
# constraints with the arrival helper's calls expanded, from a timer
# session on the final netlist and SPEF that reads the source file. A fresh
# session then reads the written file. The step fails when that file warns
# as it is read, or when the two sessions differ in the constraints that
# the timer writes back or in their worst paths.
SDC_HELPER := /opt/signoff/sdc.tcl
VIEWS_SDC_TCL := $(FLOW_DIR)/common/views_sdc.tcl

define handoff_sdc
	$(call run_logged,$(4)_source.log,$(1) VIEWS_SDC=$(2) VIEWS_REPORT=$(4)_source VIEWS_OUT=$(3) \
		sta -no_splash -exit $(VIEWS_SDC_TCL))
	@grep '^views: .* counts from' $(4)_source.log || true
	$(call run_logged,$(4)_written.log,$(1) VIEWS_SDC=$(3) VIEWS_REPORT=$(4)_written sta -no_splash -exit $(VIEWS_SDC_TCL))
	@for side in source written; do grep -q '^views: done' $(4)_$$side.log \
		|| { tail -n 20 $(4)_$$side.log; echo "failed: see $(4)_$$side.log"; exit 1; }; done
	@! sed -n '/^views: reading/,/^views: read /p' $(4)_written.log | grep -E 'Warning|Error' \
		|| { echo "failed: $(3) warns as it is read"; exit 1; }
	@for suffix in constraints txt; do cmp -s $(4)_source.$$suffix $(4)_written.$$suffix || { \
		diff $(4)_source.$$suffix $(4)_written.$$suffix | head -n 20; echo "failed: $(3) differs from $(2)"; exit 1; }; done
	@grep -E '^[a-z_]+: ' $(4)_written.txt | tr '\n' ' '; echo
endef

# SLICE DESIGN
SLICE_TOP := qpc_slice
SLICE_JSON := designs/qpc_slice.json
SLICE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON) 2>/dev/null)
SLICE_PARAMS ?=
SLICE_SDC := constraints/qpc_slice_func.sdc constraints/qpc_slice_shift.sdc
SLICE_CONFIG := $(FLOW_DIR)/qpc_slice/setup.tcl
CELL_LISTS := $(wildcard $(FLOW_DIR)/cells/*.txt)
COMMON_TCL := $(addprefix $(FLOW_DIR)/common/,setup.tcl checks.tcl reports.tcl)

SLICE_OUT ?= build/slice
SLICE_SYNTH = $(SLICE_OUT)/synth
SLICE_PNR = $(SLICE_OUT)/pnr
SLICE_LOGS = $(SLICE_OUT)/logs
SLICE_NETLIST = $(SLICE_SYNTH)/$(SLICE_TOP).v

SLICE_PNR_ENV = KIT_TCL=$(abspath $(KIT_TCL)) CELLS_DIR=$(FLOW_DIR)/cells DESIGN_CONFIG=$(SLICE_CONFIG) \
	RESULTS=$(SLICE_PNR) REPORTS=$(SLICE_PNR)/reports NETLIST=$(SLICE_NETLIST)

# SYNTHESIS
$(SLICE_SYNTH)/inputs.sha: $(KIT_TCL) FORCE
	@test -n "$(SLICE_RTL)" || { echo "no RTL files: $(SLICE_JSON) is missing or empty"; exit 1; }
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) $(CELL_LISTS) $(KIT_TCL),$(SLICE_PARAMS))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha
	$(call run_logged,$(SLICE_LOGS)/1_synth.log,SYNTH_TOP=$(SLICE_TOP) SYNTH_RTL="$(SLICE_RTL)" \
		SYNTH_SDC=constraints/qpc_slice_func.sdc SYNTH_OUT=$(SLICE_SYNTH) SYNTH_PARAMS="$(SLICE_PARAMS)" \
		KIT_TCL=$(KIT_TCL) CELLS_DIR=$(FLOW_DIR)/cells $(SYNTH_RUN))
	@grep -E '^(cells|registers|area|worst slack)' $(SLICE_SYNTH)/results.txt

# FLOORPLAN AND SCAN SWAP
SLICE_FLOORPLAN_TCL := $(addprefix $(FLOW_DIR)/qpc_slice/,floorplan.tcl pins.tcl pdn.tcl) $(FLOW_DIR)/common/scan_swap.tcl

$(SLICE_PNR)/2_floorplan.sha: $(SLICE_NETLIST) FORCE
	$(call stamp,$@,$< $(SLICE_FLOORPLAN_TCL) $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/2_floorplan.odb: $(SLICE_PNR)/2_floorplan.sha
	$(call run_logged,$(SLICE_LOGS)/2_floorplan.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/qpc_slice/floorplan.tcl)

$(SLICE_PNR)/2_floorplan.def: $(SLICE_PNR)/2_floorplan.odb

# GLOBAL PLACEMENT AND SCAN STITCHING
SLICE_GPLACE_TCL := $(addprefix $(FLOW_DIR)/common/,place.tcl scan_stitch.tcl port_buffers.tcl)

$(SLICE_PNR)/3_1_gplace.sha: $(SLICE_PNR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(SLICE_GPLACE_TCL) $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/3_1_gplace.odb: $(SLICE_PNR)/3_1_gplace.sha
	$(call run_logged,$(SLICE_LOGS)/3_1_gplace.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/place.tcl)

$(SLICE_PNR)/3_1_gplace.def $(SLICE_PNR)/3_1_gplace.v: $(SLICE_PNR)/3_1_gplace.odb

# TIMING REPAIR AT PLACEMENT
$(SLICE_PNR)/3_place.sha: $(SLICE_PNR)/3_1_gplace.odb FORCE
	$(call stamp,$@,$< $(FLOW_DIR)/common/repair.tcl $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/3_place.odb: $(SLICE_PNR)/3_place.sha
	$(call run_logged,$(SLICE_LOGS)/3_place.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/repair.tcl)
	@cat $(SLICE_PNR)/reports/3_place.slack

# CLOCK TREE
SLICE_CTS_TCL := $(addprefix $(FLOW_DIR)/common/,cts.tcl clock_report.tcl)

$(SLICE_PNR)/4_cts.sha: $(SLICE_PNR)/3_place.odb FORCE
	$(call stamp,$@,$< $(SLICE_CTS_TCL) $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/4_cts.odb: $(SLICE_PNR)/4_cts.sha
	$(call run_logged,$(SLICE_LOGS)/4_cts.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/cts.tcl)
	@head -n 3 $(SLICE_PNR)/reports/4_cts_clock.clock
	@cat $(SLICE_PNR)/reports/4_cts.slack

# GLOBAL ROUTE
SLICE_GROUTE_TCL := $(addprefix $(FLOW_DIR)/common/,groute.tcl clock_report.tcl)

$(SLICE_PNR)/5_1_groute.sha: $(SLICE_PNR)/4_cts.odb FORCE
	$(call stamp,$@,$< $(SLICE_GROUTE_TCL) $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/5_1_groute.odb: $(SLICE_PNR)/5_1_groute.sha
	$(call run_logged,$(SLICE_LOGS)/5_1_groute.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/groute.tcl)
	@grep -E 'GRT-(9038|9011)|Total wirelength' $(SLICE_LOGS)/5_1_groute.log | tail -n 3
	@cat $(SLICE_PNR)/reports/5_1_groute.slack

# DETAILED ROUTE
# The router always runs on ROUTE_THREADS, whatever THREADS says.
ROUTE_THREADS := 8

$(SLICE_PNR)/5_2_route.sha: $(SLICE_PNR)/5_1_groute.odb FORCE
	$(call stamp,$@,$< $(FLOW_DIR)/common/route.tcl $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/5_2_route.odb: private override THREADS = $(ROUTE_THREADS)
$(SLICE_PNR)/5_2_route.odb: $(SLICE_PNR)/5_2_route.sha
	$(call run_logged,$(SLICE_LOGS)/5_2_route.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/route.tcl)
	@echo "router violations: $$(grep -c -i '^ *violation' $(SLICE_PNR)/reports/5_2_route.drc)"
	@cat $(SLICE_PNR)/reports/5_2_route.slack

# FILL AND FINAL DATABASE
SLICE_FINAL_TCL := $(addprefix $(FLOW_DIR)/common/,final.tcl clock_report.tcl)

$(SLICE_PNR)/6_final.sha: $(SLICE_PNR)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(SLICE_FINAL_TCL) $(COMMON_TCL) $(SLICE_CONFIG) $(SLICE_SDC) $(CELL_LISTS) $(KIT_TCL))

$(SLICE_PNR)/6_final.odb: $(SLICE_PNR)/6_final.sha
	$(call run_logged,$(SLICE_LOGS)/6_final.log,$(SLICE_PNR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/final.tcl)
	@cat $(SLICE_PNR)/reports/6_final.slack

# GDS
# KLayout merges the kit's cells into the final DEF. The SRAMs have no
# layout and stay empty.
SLICE_FINAL = $(SLICE_OUT)/final
SLICE_GDS_TOOLS := $(addprefix $(FLOW_DIR)/common/,gds.tcl gds_merge.py)

$(SLICE_FINAL)/$(SLICE_TOP).gds: $(SLICE_PNR)/6_final.odb $(SLICE_GDS_TOOLS) $(SLICE_CONFIG) $(KIT_TCL)
	@mkdir -p $(SLICE_FINAL)
	$(call run_logged,$(SLICE_LOGS)/6_gds.log,tclsh $(FLOW_DIR)/common/gds.tcl $(KIT_TCL) $(SLICE_CONFIG) \
		$(SLICE_PNR)/6_final.def $@)
	@grep '^gds_merge' $(SLICE_LOGS)/6_gds.log

# HAND-OFF VIEWS
# The routed DEF and netlist of the final stage go to final/ under the
# design's name, with a SPEF for each corner and an SDC for each mode. The
# abstract (LEF and one timing view a corner) goes to abstract/, where the
# top reads it. Each timing view is written in a session that loads only
# its corner, with the final SPEF and the clock tree. Rules that use a
# stage's side files depend on its database, since make would not see those
# files change.
SLICE_ABSTRACT = $(SLICE_OUT)/abstract
SLICE_VIEW_CORNERS := SS TT FF
SLICE_MODES := func shift
SLICE_VIEWS_WORK = $(SLICE_OUT)/views
SLICE_FINAL_VIEWS := $(foreach suffix,def v spef,$(SLICE_FINAL)/$(SLICE_TOP).$(suffix))
SLICE_CORNER_SPEFS = $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_FINAL)/$(SLICE_TOP)_$(corner).spef)
SLICE_MODE_SDCS = $(foreach mode,$(SLICE_MODES),$(SLICE_FINAL)/$(SLICE_TOP)_$(mode).sdc)

$(SLICE_FINAL)/$(SLICE_TOP).%: $(SLICE_PNR)/6_final.odb
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_PNR)/6_final.$* $@

# The kit has one set of extraction rules and no RC corners, so every
# corner's SPEF is the same extraction under the corner's name.
$(SLICE_CORNER_SPEFS): $(SLICE_FINAL)/$(SLICE_TOP)_%.spef: $(SLICE_PNR)/6_final.odb
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_PNR)/6_final.spef $@

# The mode's constraints with the arrival helper's calls written out on the
# final layout (see handoff_sdc). The timer's sessions stay in views/.
$(SLICE_VIEWS_WORK)/inputs.sha: $(KIT_TCL) FORCE
	$(call stamp,$@,$(SLICE_SDC) $(SDC_HELPER) $(VIEWS_SDC_TCL) $(SLICE_CONFIG) $(KIT_TCL),$(SLICE_VIEW_CORNERS))

$(SLICE_MODE_SDCS): $(SLICE_FINAL)/$(SLICE_TOP)_%.sdc: constraints/$(SLICE_TOP)_%.sdc $(SLICE_PNR)/6_final.odb \
		$(SLICE_VIEWS_WORK)/inputs.sha
	@mkdir -p $(SLICE_FINAL) $(SLICE_VIEWS_WORK)
	$(call handoff_sdc,KIT_TCL=$(KIT_TCL) DESIGN_CONFIG=$(SLICE_CONFIG) CORNERS="$(SLICE_VIEW_CORNERS)" \
		VIEWS_NETLIST=$(SLICE_PNR)/6_final.v VIEWS_SPEF=$(SLICE_PNR)/6_final.spef,$<,$(SLICE_VIEWS_WORK)/$(SLICE_TOP)_$*.sdc,$(SLICE_VIEWS_WORK)/$*)
	cp $(SLICE_VIEWS_WORK)/$(SLICE_TOP)_$*.sdc $@

$(SLICE_ABSTRACT)/$(SLICE_TOP).lef: $(SLICE_PNR)/6_final.odb $(FLOW_DIR)/common/abstract.tcl
	$(call run_logged,$(SLICE_LOGS)/abstract_lef.log,$(SLICE_PNR_ENV) CORNERS=SS ABSTRACT_STAGE=6_final \
		ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_LEF=1 $(PNR_RUN) $(FLOW_DIR)/common/abstract.tcl)

$(SLICE_ABSTRACT)/$(SLICE_TOP)_%.lib: $(SLICE_PNR)/6_final.odb $(FLOW_DIR)/common/abstract.tcl
	$(call run_logged,$(SLICE_LOGS)/abstract_$*.log,$(SLICE_PNR_ENV) CORNERS=$* ABSTRACT_STAGE=6_final \
		ABSTRACT_SPEF=$(SLICE_PNR)/6_final.spef ABSTRACT_DIR=$(SLICE_ABSTRACT) $(PNR_RUN) $(FLOW_DIR)/common/abstract.tcl)

# PLACED ABSTRACT
# The same views from the placed slice, with estimated wires, so that the top can be
# placed before the slice is routed (CI does so). Timing read from them is an estimate.
SLICE_PLACED_ABSTRACT = $(SLICE_OUT)/abstract_placed

slice-abstract-placed: $(SLICE_PNR)/3_1_gplace.odb $(FLOW_DIR)/common/abstract.tcl
	$(call run_logged,$(SLICE_LOGS)/abstract_placed_lef.log,$(SLICE_PNR_ENV) CORNERS=SS ABSTRACT_STAGE=3_1_gplace \
		ABSTRACT_DIR=$(SLICE_PLACED_ABSTRACT) ABSTRACT_LEF=1 $(PNR_RUN) $(FLOW_DIR)/common/abstract.tcl)
	@for corner in $(SLICE_VIEW_CORNERS); do \
		$(SLICE_PNR_ENV) CORNERS=$$corner ABSTRACT_STAGE=3_1_gplace ABSTRACT_DIR=$(SLICE_PLACED_ABSTRACT) \
			$(PNR_RUN) $(FLOW_DIR)/common/abstract.tcl > $(SLICE_LOGS)/abstract_placed_$$corner.log 2>&1 \
			|| { tail -n 20 $(SLICE_LOGS)/abstract_placed_$$corner.log; exit 1; }; \
	done

# PICTURES
# The router draws none: the layout comes from openroad on the routed DEF
# before fill, the congestion map from the router's own global routes.
SLICE_PICTURES := $(SLICE_PNR)/5_2_route_layout.png $(SLICE_PNR)/5_1_groute_congestion.png

$(SLICE_PNR)/5_2_route_layout.png: $(SLICE_PNR)/5_2_route.odb $(FLOW_DIR)/common/layout_image.tcl
	$(call run_logged,$(SLICE_LOGS)/5_2_route_layout.log,QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_TCL) \
		IMAGE_DEF=$(SLICE_PNR)/5_2_route.def IMAGE_PNG=$@ openroad -exit -no_splash $(FLOW_DIR)/common/layout_image.tcl)

$(SLICE_PNR)/5_1_groute_congestion.png: $(SLICE_PNR)/5_1_groute.odb $(FLOW_DIR)/common/congestion_map.tcl
	$(call run_logged,$(SLICE_LOGS)/5_1_groute_congestion.log,tclsh $(FLOW_DIR)/common/congestion_map.tcl \
		$(SLICE_PNR)/5_1_groute.geometry $(SLICE_PNR)/5_1_groute.segments $@)
	@cat $(SLICE_LOGS)/5_1_groute_congestion.log

# SIGN-OFF
# The whole run takes tens of minutes and much of the memory: run one at a
# time. SIGNOFF_ONLY=CHECKS runs some checks into a folder of their own, and
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_CONFIG := signoff/qpc_slice.toml

slice-signoff: $(SLICE_FINAL)/$(SLICE_TOP).gds $(SLICE_FINAL_VIEWS)
	$(SIGNOFF) run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

slice-signoff-only: $(SLICE_FINAL)/$(SLICE_TOP).gds $(SLICE_FINAL_VIEWS)
	$(SIGNOFF) run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --only $(SIGNOFF_ONLY) \
		--out build/signoff/qpc_slice_only

# FLOORPLAN AND SCAN CHECK
SLICE_CHECK_DEF ?= $(SLICE_PNR)/3_1_gplace.def

slice-check: $(SLICE_CHECK_DEF)
	$(call run_logged,$(SLICE_LOGS)/floorplan_check.log,KIT_TCL=$(abspath $(KIT_TCL)) DESIGN_CONFIG=$(SLICE_CONFIG) \
		CHECK_DEF=$(SLICE_CHECK_DEF) $(PNR_RUN) checks/floorplan_check.tcl)
	@grep -E '^(PASS|FAIL|floorplan check)' $(SLICE_LOGS)/floorplan_check.log

# OWN CHECKS
# Targets that sign-off does not measure. Each script fails when an input is
# missing or does not parse. The stage margins and the insertion delay are
# held against a whole sign-off run, whose report must name the same final
# DEF. slice-own-checks runs all three and keeps their lines in the log.
SLICE_SIGNOFF_REPORT ?= build/signoff/qpc_slice/report.json
SLICE_SLVT_NETLIST ?= $(SLICE_FINAL)/$(SLICE_TOP).v
SLICE_CHECK_REPORTS ?= $(SLICE_PNR)/reports
SLICE_OWN_LOG = $(SLICE_OUT)/checks/own_checks.log

slice-slvt:
	@python3 checks/slvt_share.py $(SLICE_SLVT_NETLIST) 28

slice-stage-margin:
	@python3 checks/stage_margin.py $(SLICE_CHECK_REPORTS) $(SLICE_SIGNOFF_REPORT) $(SLICE_FINAL)/$(SLICE_TOP).def 50

slice-clock-check:
	@python3 checks/clock_tree.py --reports $(SLICE_CHECK_REPORTS) --signoff-report $(SLICE_SIGNOFF_REPORT) \
		--final-def $(SLICE_FINAL)/$(SLICE_TOP).def --max-skew 40 --max-port-offset 30 --max-insertion-error 10

slice-own-checks:
	@mkdir -p $(dir $(SLICE_OWN_LOG))
	@{ status=0; for check in slice-slvt slice-stage-margin slice-clock-check; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status; } 2>&1 | tee $(SLICE_OWN_LOG); exit $${PIPESTATUS[0]}

# EQUIVALENCE
# The placed netlist, scan chains and port buffers included, against the
# RTL. Scan is held off and the scan outputs leave both designs. The check
# runs in the real folder, with its inputs one folder below.
SLICE_EQUIV = $(shell mkdir -p build/slice && cd build/slice && pwd -P)/$(notdir $(SLICE_OUT))_equiv
SLICE_EQUIV_LIBS = $(shell tclsh $(FLOW_DIR)/kit/kit_libs.tcl $(KIT_TCL) SS LVT SLVT)

define slice_equiv
	@rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in
	$(call run_logged,$(SLICE_EQUIV)/reference.log,$(EQUIV_REF) --top $(SLICE_TOP) \
		$(addprefix --lib ,$(SLICE_EQUIV_LIBS)) --remove-port scan_out -o $(SLICE_EQUIV)/in/ref.v \
		--findings $(SLICE_EQUIV)/in/findings.txt $(addprefix -G ,$(SLICE_PARAMS)) $(SLICE_RTL))
	@cp -r $(SLICE_SYNTH)/stages $(SLICE_EQUIV)/in/stages
	@tclsh $(EQUIV_STRIP_PORTS) $(1) $(SLICE_EQUIV)/in/net.v $(SLICE_TOP) scan_out
	@sed -e "s|@TOP@|$(SLICE_TOP)|g" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBERTY@|$(foreach lib,$(SLICE_EQUIV_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		$(EQUIV_JOB_TEMPLATE) > $(SLICE_EQUIV)/job.yaml
	$(call run_logged,$(SLICE_EQUIV)/equiv.log,cd $(SLICE_EQUIV) && $(EQUIV_RUN) job.yaml)
	@grep -i verdict $(SLICE_EQUIV)/equiv.log | tail -n 1
endef

# TARGETS
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_PNR)/2_floorplan.odb
slice-gplace: $(SLICE_PNR)/3_1_gplace.odb
slice-place: $(SLICE_PNR)/3_place.odb
slice-cts: $(SLICE_PNR)/4_cts.odb
slice-groute: $(SLICE_PNR)/5_1_groute.odb
slice-route: $(SLICE_PNR)/5_2_route.odb
slice-final: $(SLICE_PNR)/6_final.odb
slice-gds: $(SLICE_FINAL)/$(SLICE_TOP).gds
slice-views: slice-gds $(SLICE_FINAL_VIEWS) $(SLICE_CORNER_SPEFS) $(SLICE_MODE_SDCS) slice-abstract
slice-pictures: $(SLICE_PICTURES)
slice-abstract: $(SLICE_ABSTRACT)/$(SLICE_TOP).lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ABSTRACT)/$(SLICE_TOP)_$(corner).lib)

slice-equiv: $(SLICE_PNR)/3_1_gplace.v
	$(call slice_equiv,$<)

# CI
# From a clean folder, through global placement and scan stitching. The
# flow itself stops on a constraint that matches nothing, an untimed
# endpoint, a macro off the core or the grid, and a supply pin or net
# that is not joined; the floorplan check follows on the placed DEF.
SLICE_CI := build/slice/ci
SLICE_CI_DEF := $(SLICE_CI)/pnr/3_1_gplace.def

ci-slice-place:
	@rm -rf $(SLICE_CI)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SLICE_OUT=$(SLICE_CI) THREADS=$(THREADS) slice-gplace slice-check
	@echo "placed DEF: $(SLICE_CI_DEF)"

ci-slice-equiv:
	@test -f $(SLICE_CI)/pnr/3_1_gplace.v || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-slice-place
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SLICE_OUT=$(SLICE_CI) THREADS=$(THREADS) slice-equiv

.PHONY: FORCE kit-sums kit-broken slice-synth slice-floorplan slice-gplace slice-place slice-cts slice-groute slice-route slice-final \
	slice-gds slice-views slice-pictures slice-abstract slice-signoff slice-signoff-only slice-check slice-equiv \
	slice-slvt slice-stage-margin slice-clock-check slice-own-checks slice-abstract-placed \
	ci-slice-place ci-slice-equiv
