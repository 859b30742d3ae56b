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
TOP_SLICE_FILES = $(TOP_SLICE_VIEWS)/qpc_slice.lef $(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/qpc_slice_$(corner).lib)

TOP_PNR_ENV = KIT_TCL=$(abspath $(KIT_TCL)) CELLS_DIR=$(TOP_FLOW_DIR)/cells DESIGN_CONFIG=$(TOP_CONFIG) \
	RESULTS=$(TOP_PNR) REPORTS=$(TOP_PNR)/reports NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(TOP_SLICE_VIEWS)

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

# FLOORPLAN, PINS AND POWER GRID
TOP_FLOORPLAN_TCL := $(addprefix $(TOP_FLOW_DIR)/qpc_cache/,floorplan.tcl pins.tcl pdn.tcl)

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

# PLACEMENT AND TIMING REPAIR
$(TOP_PNR)/3_place.sha: $(TOP_PNR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_SLICE_FILES) $(TOP_FLOW_DIR)/qpc_cache/place.tcl $(TOP_COMMON_TCL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_CELL_LISTS) $(KIT_TCL))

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

.PHONY: top-synth top-floorplan top-bumps top-place top-groute top-pictures top-early
