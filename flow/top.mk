TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# TOP DESIGN
TOP_TOP := qpc_cache
TOP_JSON := design.json
TOP_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON) 2>/dev/null)
TOP_SDC := constraints/qpc_cache_func.sdc constraints/qpc_cache_shift.sdc
TOP_CONFIG := $(TOP_FLOW_DIR)/qpc_cache/setup.tcl
TOP_CELL_LISTS := $(wildcard $(TOP_FLOW_DIR)/cells/*.txt)
TOP_COMMON_TCL := $(addprefix $(TOP_FLOW_DIR)/common/,setup.tcl checks.tcl reports.tcl)

TOP_OUT ?= build/top
TOP_SYNTH = $(TOP_OUT)/synth
TOP_PNR = $(TOP_OUT)/pnr
TOP_LOGS = $(TOP_OUT)/logs
TOP_NETLIST = $(TOP_SYNTH)/$(TOP_TOP).v

# The slices enter as their abstract, which the slice flow writes. Its files are hashed
# into the stamps but are no prerequisites, so that asking for a top stage never starts
# the slice flow.
TOP_SLICE_VIEWS ?= build/slice/abstract
TOP_SLICE_GDS ?= build/slice/final/qpc_slice.gds
TOP_SLICE_FILES = $(TOP_SLICE_VIEWS)/qpc_slice.lef $(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/qpc_slice_$(corner).lib)

TOP_PNR_ENV = KIT_TCL=$(abspath $(KIT_TCL)) CELLS_DIR=$(TOP_FLOW_DIR)/cells DESIGN_CONFIG=$(TOP_CONFIG) \
	RESULTS=$(TOP_PNR) REPORTS=$(TOP_PNR)/reports NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	SLICE_GDS=$(TOP_SLICE_GDS) NET_ROUTING=$(CROSSING_ROUTES)

define top_views_present
	@for file in $(TOP_SLICE_FILES); do \
		test -f $$file || { echo "missing $$file: run make slice-abstract first"; exit 1; }; done
endef

# SYNTHESIS
# The slices are black boxes. The script is the top's own, because the shared one has no
# black boxes and bars the flop that the reset synchronizers need.
TOP_SYNTH_SCRIPT := $(TOOLS_DIR)/synth_top.tcl

$(TOP_SYNTH)/inputs.sha: $(KIT_TCL) FORCE
	@test -n "$(TOP_RTL)" || { echo "no RTL files: $(TOP_JSON) is missing or empty"; exit 1; }
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl $(TOP_SYNTH_SCRIPT) $(TOP_CELL_LISTS) $(KIT_TCL),)

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	$(call run_logged,$(TOP_LOGS)/1_synth.log,SYNTH_TOP=$(TOP_TOP) SYNTH_RTL="$(TOP_RTL)" \
		SYNTH_SDC=constraints/qpc_cache_func.sdc SYNTH_OUT=$(TOP_SYNTH) \
		KIT_TCL=$(KIT_TCL) CELLS_DIR=$(TOP_FLOW_DIR)/cells TMPDIR=/tmp THREADS=$(THREADS) \
		$(SYNTH) $(TOP_SYNTH_SCRIPT))
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/results.txt

# FLOORPLAN, PINS, POWER GRID AND SCAN SWAP
TOP_FLOORPLAN_TCL := $(addprefix $(TOP_FLOW_DIR)/qpc_cache/,floorplan.tcl pins.tcl pdn.tcl) $(TOP_FLOW_DIR)/common/scan_swap.tcl

$(TOP_PNR)/2_floorplan.sha: $(TOP_NETLIST) FORCE
	$(top_views_present)
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOORPLAN_TCL) $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/2_floorplan.odb: $(TOP_PNR)/2_floorplan.sha
	$(call run_logged,$(TOP_LOGS)/2_floorplan.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/qpc_cache/floorplan.tcl)
	@grep '^floorplan:' $(TOP_LOGS)/2_floorplan.log

# BUMP SOURCES
# The supply sources for the drop analysis: one point on each M9 strap of its own net
# under each bump pad.
$(TOP_PNR)/bumps.toml: $(TOP_PNR)/2_floorplan.odb $(TOP_FLOW_DIR)/qpc_cache/bumps.tcl
	$(call run_logged,$(TOP_LOGS)/bumps.log,$(TOP_PNR_ENV) TOP_BUMPS=$@ $(PNR_RUN) $(TOP_FLOW_DIR)/qpc_cache/bumps.tcl)
	@grep '^bumps:' $(TOP_LOGS)/bumps.log

# PLACEMENT, SCAN STITCHING AND TIMING REPAIR
$(TOP_PNR)/3_place.sha: $(TOP_PNR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOW_DIR)/qpc_cache/place.tcl $(TOP_FLOW_DIR)/qpc_cache/spread_buffers.tcl $(TOP_FLOW_DIR)/common/scan_stitch.tcl $(TOP_FLOW_DIR)/common/port_buffers.tcl $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/3_place.sha
	$(call run_logged,$(TOP_LOGS)/3_place.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/qpc_cache/place.tcl)
	@cat $(TOP_PNR)/reports/3_place.slack

# GLOBAL ROUTE
$(TOP_PNR)/3_2_groute.sha: $(TOP_PNR)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOW_DIR)/qpc_cache/groute.tcl $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/3_2_groute.odb: $(TOP_PNR)/3_2_groute.sha
	$(call run_logged,$(TOP_LOGS)/3_2_groute.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/qpc_cache/groute.tcl)
	@grep -E 'GRT-(9038|9011|9012)|Total wirelength' $(TOP_LOGS)/3_2_groute.log | tail -n 3
	@cat $(TOP_PNR)/reports/3_2_groute.slack

# CLOCK TREE
# Built against the slices' insertion delay, which their timing views give.
$(TOP_PNR)/4_cts.sha: $(TOP_PNR)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOW_DIR)/qpc_cache/cts.tcl $(TOP_FLOW_DIR)/qpc_cache/spread_buffers.tcl $(TOP_FLOW_DIR)/qpc_cache/clock_trunk.tcl $(TOP_FLOW_DIR)/common/clock_report.tcl $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/4_cts.odb: $(TOP_PNR)/4_cts.sha
	$(call run_logged,$(TOP_LOGS)/4_cts.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/qpc_cache/cts.tcl)
	@head -n 3 $(TOP_PNR)/reports/4_cts_clock.clock
	@cat $(TOP_PNR)/reports/4_cts.slack

# GLOBAL ROUTE AFTER THE TREE
$(TOP_PNR)/5_1_groute.sha: $(TOP_PNR)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(addprefix $(TOP_FLOW_DIR)/common/,groute.tcl clock_report.tcl) $(CROSSING_ROUTES) $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/5_1_groute.odb: $(TOP_PNR)/5_1_groute.sha
	$(call run_logged,$(TOP_LOGS)/5_1_groute.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/common/groute.tcl)
	@grep -E 'GRT-(9038|9011|9012)|Total wirelength' $(TOP_LOGS)/5_1_groute.log | tail -n 3
	@cat $(TOP_PNR)/reports/5_1_groute.slack

# DETAILED ROUTE
$(TOP_PNR)/5_2_route.sha: $(TOP_PNR)/5_1_groute.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOW_DIR)/common/route.tcl $(CROSSING_ROUTES) $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/5_2_route.odb: private override THREADS = $(ROUTE_THREADS)
$(TOP_PNR)/5_2_route.odb: $(TOP_PNR)/5_2_route.sha
	$(call run_logged,$(TOP_LOGS)/5_2_route.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/common/route.tcl)
	@echo "router violations: $$(grep -c -i '^ *violation' $(TOP_PNR)/reports/5_2_route.drc)"

# REPAIR ROUND
# The nets that the router left in violation lose their wires and are routed again.
$(TOP_PNR)/5_3_route_repair.sha: $(TOP_PNR)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(addprefix $(TOP_FLOW_DIR)/common/,route_repair.tcl nets_near.py) $(CROSSING_ROUTES) $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/5_3_route_repair.odb: private override THREADS = $(ROUTE_THREADS)
$(TOP_PNR)/5_3_route_repair.odb: $(TOP_PNR)/5_3_route_repair.sha
	$(call run_logged,$(TOP_LOGS)/5_3_route_repair.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/common/route_repair.tcl)
	@grep '^route repair' $(TOP_LOGS)/5_3_route_repair.log
	@cat $(TOP_PNR)/reports/5_3_route_repair.slack

# ROUTED REPAIR
# Hold, slew and setup mended on extracted wires, with the touched nets routed again.
$(TOP_PNR)/5_4_eco.sha: $(TOP_PNR)/5_3_route_repair.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOW_DIR)/common/eco.tcl $(TOP_FLOW_DIR)/qpc_cache/crossing_repeaters.tcl $(ROUTED_REPAIR) $(CROSSING_ROUTES) $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/5_4_eco.odb: private override THREADS = $(ROUTE_THREADS)
$(TOP_PNR)/5_4_eco.odb: $(TOP_PNR)/5_4_eco.sha
	$(call run_logged,$(TOP_LOGS)/5_4_eco.log,$(TOP_PNR_ENV) ROUTED_REPAIR=$(ROUTED_REPAIR) $(PNR_RUN) $(TOP_FLOW_DIR)/common/eco.tcl)
	@grep '^eco:' $(TOP_LOGS)/5_4_eco.log || true
	@cat $(TOP_PNR)/reports/5_4_eco.slack

# FILL AND FINAL DATABASE
$(TOP_PNR)/6_final.sha: $(TOP_PNR)/5_4_eco.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(addprefix $(TOP_FLOW_DIR)/common/,final.tcl clock_report.tcl) $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

$(TOP_PNR)/6_final.odb: $(TOP_PNR)/6_final.sha
	$(call run_logged,$(TOP_LOGS)/6_final.log,$(TOP_PNR_ENV) $(PNR_RUN) $(TOP_FLOW_DIR)/common/final.tcl)
	@cat $(TOP_PNR)/reports/6_final.slack

# GDS
# The slices' GDS fills their cells. Their SRAMs have no layout and stay empty.
TOP_FINAL = $(TOP_OUT)/final

$(TOP_FINAL)/$(TOP_TOP).gds: $(TOP_PNR)/6_final.odb $(SLICE_GDS_TOOLS) $(TOP_CONFIG) $(KIT_TCL)
	@mkdir -p $(TOP_FINAL)
	@test -f $(TOP_SLICE_GDS) || { echo "missing $(TOP_SLICE_GDS): run make slice-gds first"; exit 1; }
	$(call run_logged,$(TOP_LOGS)/6_gds.log,SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS) \
		tclsh $(TOP_FLOW_DIR)/common/gds.tcl $(KIT_TCL) $(TOP_CONFIG) $(TOP_PNR)/6_final.def $@)
	@grep '^gds_merge' $(TOP_LOGS)/6_gds.log

# HAND-OFF VIEWS
# As for the slice: the final DEF and netlist, a SPEF for each corner, an SDC for each
# mode, and an abstract with one timing view a corner, each written in a session of its
# own.
TOP_ABSTRACT = $(TOP_OUT)/abstract
TOP_VIEW_CORNERS := SS TT FF
TOP_MODES := func shift
TOP_VIEWS_WORK = $(TOP_OUT)/views
TOP_FINAL_VIEWS := $(foreach suffix,def v spef,$(TOP_FINAL)/$(TOP_TOP).$(suffix))
TOP_CORNER_SPEFS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL)/$(TOP_TOP)_$(corner).spef)
TOP_MODE_SDCS = $(foreach mode,$(TOP_MODES),$(TOP_FINAL)/$(TOP_TOP)_$(mode).sdc)

$(TOP_FINAL)/$(TOP_TOP).%: $(TOP_PNR)/6_final.odb
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_PNR)/6_final.$* $@

# One extraction serves every corner, as for the slice.
$(TOP_CORNER_SPEFS): $(TOP_FINAL)/$(TOP_TOP)_%.spef: $(TOP_PNR)/6_final.odb
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_PNR)/6_final.spef $@

$(TOP_VIEWS_WORK)/inputs.sha: $(KIT_TCL) FORCE
	$(call stamp,$@,$(TOP_SDC) $(SDC_HELPER) $(VIEWS_SDC_TCL) $(TOP_CONFIG) $(TOP_SLICE_FILES) $(KIT_TCL),$(TOP_VIEW_CORNERS))

$(TOP_MODE_SDCS): $(TOP_FINAL)/$(TOP_TOP)_%.sdc: constraints/$(TOP_TOP)_%.sdc $(TOP_PNR)/6_final.odb \
		$(TOP_VIEWS_WORK)/inputs.sha
	@mkdir -p $(TOP_FINAL) $(TOP_VIEWS_WORK)
	$(call handoff_sdc,KIT_TCL=$(KIT_TCL) DESIGN_CONFIG=$(TOP_CONFIG) SLICE_VIEWS=$(TOP_SLICE_VIEWS) CORNERS="$(TOP_VIEW_CORNERS)" \
		VIEWS_NETLIST=$(TOP_PNR)/6_final.v VIEWS_SPEF=$(TOP_PNR)/6_final.spef,$<,$(TOP_VIEWS_WORK)/$(TOP_TOP)_$*.sdc,$(TOP_VIEWS_WORK)/$*)
	cp $(TOP_VIEWS_WORK)/$(TOP_TOP)_$*.sdc $@

$(TOP_ABSTRACT)/$(TOP_TOP).lef: $(TOP_PNR)/6_final.odb $(TOP_FLOW_DIR)/common/abstract.tcl
	$(call run_logged,$(TOP_LOGS)/abstract_lef.log,$(TOP_PNR_ENV) CORNERS=SS ABSTRACT_STAGE=6_final \
		ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_LEF=1 $(PNR_RUN) $(TOP_FLOW_DIR)/common/abstract.tcl)

$(TOP_ABSTRACT)/$(TOP_TOP)_%.lib: $(TOP_PNR)/6_final.odb $(TOP_FLOW_DIR)/common/abstract.tcl
	$(call run_logged,$(TOP_LOGS)/abstract_$*.log,$(TOP_PNR_ENV) CORNERS=$* ABSTRACT_STAGE=6_final \
		ABSTRACT_SPEF=$(TOP_PNR)/6_final.spef ABSTRACT_DIR=$(TOP_ABSTRACT) $(PNR_RUN) $(TOP_FLOW_DIR)/common/abstract.tcl)

# SIGN-OFF
TOP_SIGNOFF_CONFIG := signoff/qpc_cache.toml

top-signoff: $(TOP_FINAL)/$(TOP_TOP).gds $(TOP_FINAL_VIEWS)
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

top-signoff-only: $(TOP_FINAL)/$(TOP_TOP).gds $(TOP_FINAL_VIEWS)
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --only $(SIGNOFF_ONLY) \
		--out build/signoff/qpc_cache_only

# OWN CHECKS
# The same scripts as the slice's, on the top's stage reports and its whole sign-off run.
TOP_SIGNOFF_REPORT ?= build/signoff/qpc_cache/report.json
TOP_CHECK_REPORTS ?= $(TOP_PNR)/reports
TOP_OWN_LOG = $(TOP_OUT)/checks/own_checks.log

top-slvt:
	@python3 checks/slvt_share.py $(TOP_FINAL)/$(TOP_TOP).v 28 qpc_slice

top-stage-margin:
	@python3 checks/stage_margin.py $(TOP_CHECK_REPORTS) $(TOP_SIGNOFF_REPORT) $(TOP_FINAL)/$(TOP_TOP).def 50

top-clock-check:
	@python3 checks/clock_tree.py --reports $(TOP_CHECK_REPORTS) --signoff-report $(TOP_SIGNOFF_REPORT) \
		--final-def $(TOP_FINAL)/$(TOP_TOP).def --max-skew 40 --max-port-offset 30 --max-insertion-error 10

top-own-checks:
	@mkdir -p $(dir $(TOP_OWN_LOG))
	@{ status=0; for check in top-slvt top-stage-margin top-clock-check; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status; } 2>&1 | tee $(TOP_OWN_LOG); exit $${PIPESTATUS[0]}

# PICTURES
# The layout comes from openroad on the placed DEF, the congestion map from the router's own
# global routes. A global route that overflows still leaves its segments for the map.
TOP_PICTURES := $(TOP_PNR)/3_place_layout.png $(TOP_PNR)/3_2_groute_congestion.png

$(TOP_OUT)/kit.tcl: $(KIT_TCL) $(TOP_CONFIG)
	@mkdir -p $(TOP_OUT)
	@printf 'source %s\nset kit(macros) qpc_slice\nset kit(macro_lef,qpc_slice) %s\n' \
		$(abspath $(KIT_TCL)) $(abspath $(TOP_SLICE_VIEWS))/qpc_slice.lef > $@

$(TOP_PNR)/3_place_layout.png: $(TOP_PNR)/3_place.odb $(TOP_OUT)/kit.tcl $(TOP_FLOW_DIR)/common/layout_image.tcl
	$(call run_logged,$(TOP_LOGS)/3_place_layout.log,QT_QPA_PLATFORM=offscreen KIT_TCL=$(TOP_OUT)/kit.tcl \
		IMAGE_DEF=$(TOP_PNR)/3_place.def IMAGE_PNG=$@ openroad -exit -no_splash $(TOP_FLOW_DIR)/common/layout_image.tcl)

$(TOP_PNR)/3_2_groute.segments:
	@test -f $@ || { echo "no global route yet: run make top-groute"; exit 1; }

$(TOP_PNR)/3_2_groute_congestion.png: $(TOP_PNR)/3_2_groute.segments $(TOP_FLOW_DIR)/common/congestion_map.tcl
	$(call run_logged,$(TOP_LOGS)/3_2_groute_congestion.log,tclsh $(TOP_FLOW_DIR)/common/congestion_map.tcl \
		$(TOP_PNR)/3_2_groute.geometry $(TOP_PNR)/3_2_groute.segments $@)
	@cat $(TOP_LOGS)/3_2_groute_congestion.log

TOP_ROUTED_PICTURES := $(TOP_PNR)/5_3_route_repair_layout.png $(TOP_PNR)/5_1_groute_congestion.png

$(TOP_PNR)/5_3_route_repair_layout.png: $(TOP_PNR)/5_3_route_repair.odb $(TOP_OUT)/kit.tcl $(TOP_FLOW_DIR)/common/layout_image.tcl
	$(call run_logged,$(TOP_LOGS)/5_3_route_repair_layout.log,QT_QPA_PLATFORM=offscreen KIT_TCL=$(TOP_OUT)/kit.tcl \
		IMAGE_DEF=$(TOP_PNR)/5_3_route_repair.def IMAGE_PNG=$@ openroad -exit -no_splash $(TOP_FLOW_DIR)/common/layout_image.tcl)

$(TOP_PNR)/5_1_groute_congestion.png: $(TOP_PNR)/5_1_groute.odb $(TOP_FLOW_DIR)/common/congestion_map.tcl
	$(call run_logged,$(TOP_LOGS)/5_1_groute_congestion.log,tclsh $(TOP_FLOW_DIR)/common/congestion_map.tcl \
		$(TOP_PNR)/5_1_groute.geometry $(TOP_PNR)/5_1_groute.segments $@)
	@cat $(TOP_LOGS)/5_1_groute_congestion.log

# DROP MAP
# Static drop of both nets over the die from the sign-off run's solver output, with the
# slices outlined. The limit is the top's share of the supply.
TOP_IR_MAP = $(TOP_OUT)/checks/ir_map.png

top-ir-map:
	@mkdir -p $(dir $(TOP_IR_MAP))
	python3 checks/ir_map.py $(dir $(TOP_SIGNOFF_REPORT)) $(TOP_SLICE_VIEWS)/qpc_slice.lef $(TOP_IR_MAP) --limit 2.0 \
		| tee $(TOP_OUT)/checks/ir_map.log

# EARLY SIGN-OFF
# Constraints of both modes judged on the synthesized netlist.
top-early: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/qpc_cache.toml --early $(TOP_NETLIST) --out build/signoff/qpc_cache.early

# TARGETS
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_PNR)/2_floorplan.odb
top-bumps: $(TOP_PNR)/bumps.toml
top-place: $(TOP_PNR)/3_place.odb
top-groute: $(TOP_PNR)/3_2_groute.odb
top-pictures: $(TOP_PICTURES)
top-routed-pictures: $(TOP_ROUTED_PICTURES)
top-cts: $(TOP_PNR)/4_cts.odb
top-route-global: $(TOP_PNR)/5_1_groute.odb
top-route: $(TOP_PNR)/5_3_route_repair.odb
top-eco: $(TOP_PNR)/5_4_eco.odb
top-final: $(TOP_PNR)/6_final.odb
top-gds: $(TOP_FINAL)/$(TOP_TOP).gds
top-abstract: $(TOP_ABSTRACT)/$(TOP_TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ABSTRACT)/$(TOP_TOP)_$(corner).lib)
top-views: top-gds $(TOP_FINAL_VIEWS) $(TOP_CORNER_SPEFS) $(TOP_MODE_SDCS) top-abstract

.PHONY: top-synth top-floorplan top-bumps top-place top-groute top-pictures top-early top-cts top-route-global top-ir-map \
	top-route top-eco top-final top-gds top-abstract top-views top-signoff top-signoff-only \
	top-slvt top-stage-margin top-clock-check top-own-checks top-routed-pictures
