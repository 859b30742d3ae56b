ifndef TIMING_MK
TIMING_MK := 1

# LAYER RC CORRELATION
# The global-route estimate of a level against the extraction of its routed
# database, by layer and by long net. The inputs are checked, not built, so
# that asking for a check never starts a flow.
LAYER_RC_OUT ?= build/layer_rc
LAYER_RC_CHECK := checks/layer_rc.py
LAYER_RC_TCL := $(FLOW_DIR)/common/layer_rc.tcl

SLICE_LAYER_RC_GROUTE ?= $(SLICE_PNR)/5_1_groute.odb
SLICE_LAYER_RC_FINAL ?= $(SLICE_PNR)/6_final.odb
SLICE_LAYER_RC_SPEF ?= $(SLICE_PNR)/6_final.spef
TOP_LAYER_RC_GROUTE ?= $(TOP_PNR)/5_1_groute.odb
TOP_LAYER_RC_FINAL ?= $(TOP_PNR)/6_final.odb
TOP_LAYER_RC_SPEF ?= $(TOP_PNR)/6_final.spef

define inputs_present
	@for file in $(1); do test -f $$file || { echo "FAIL $(2): missing $$file"; exit 2; }; done
endef

# $(call layer_rc,FOLDER,GROUTE_ODB,FINAL_ODB,SPEF,CONFIG,ENV) runs both
# sessions into FOLDER and the check on their files. Both levels' estimate
# stages stand after the clock tree.
define layer_rc
	$(call inputs_present,$(2) $(3) $(4) $(KIT_TCL),layer_rc)
	@rm -rf $(1) && mkdir -p $(1)
	$(call run_logged,$(1)/estimate.log,KIT_TCL=$(abspath $(KIT_TCL)) CELLS_DIR=$(FLOW_DIR)/cells DESIGN_CONFIG=$(5) \
		RESULTS=$(1) REPORTS=$(1) CORNERS=SS $(6) LAYER_RC_STEP=estimate LAYER_RC_DB=$(2) \
		$(PNR_RUN) $(LAYER_RC_TCL))
	$(call run_logged,$(1)/routed.log,KIT_TCL=$(abspath $(KIT_TCL)) CELLS_DIR=$(FLOW_DIR)/cells DESIGN_CONFIG=$(5) \
		RESULTS=$(1) REPORTS=$(1) CORNERS=SS $(6) LAYER_RC_STEP=routed LAYER_RC_DB=$(3) \
		$(PNR_RUN) $(LAYER_RC_TCL))
	@python3 $(LAYER_RC_CHECK) $(1) $(4) | tee $(1)/layer_rc.txt; exit $${PIPESTATUS[0]}
endef

slice-layer-rc:
	$(call layer_rc,$(LAYER_RC_OUT)/slice,$(SLICE_LAYER_RC_GROUTE),$(SLICE_LAYER_RC_FINAL),$(SLICE_LAYER_RC_SPEF),$(SLICE_CONFIG),LAYER_RC_TREE=1)

top-layer-rc:
	$(call layer_rc,$(LAYER_RC_OUT)/top,$(TOP_LAYER_RC_GROUTE),$(TOP_LAYER_RC_FINAL),$(TOP_LAYER_RC_SPEF),$(TOP_CONFIG),LAYER_RC_TREE=1 SLICE_VIEWS=$(TOP_SLICE_VIEWS))

# BROKEN INPUTS
# The check must refuse the slice's own sessions against an extraction
# whose header says femtofarads for values in picofarads, and against one
# cut short. It passes only if the check stops on the input, with
# status 2, both times.
LAYER_RC_BROKEN = $(LAYER_RC_OUT)/broken

layer-rc-broken:
	@test -f $(LAYER_RC_OUT)/slice/routed.lengths || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
		-f checks/timing.mk slice-layer-rc > /dev/null 2>&1 || true
	$(call inputs_present,$(LAYER_RC_OUT)/slice/routed.lengths $(SLICE_LAYER_RC_SPEF),layer_rc_broken)
	@mkdir -p $(LAYER_RC_BROKEN)
	@sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' $(SLICE_LAYER_RC_SPEF) > $(LAYER_RC_BROKEN)/scaled.spef
	@head -c $$(( $$(stat -c %s $(SLICE_LAYER_RC_SPEF)) / 2 )) $(SLICE_LAYER_RC_SPEF) > $(LAYER_RC_BROKEN)/cut.spef
	@for spef in scaled cut; do \
		python3 $(LAYER_RC_CHECK) $(LAYER_RC_OUT)/slice $(LAYER_RC_BROKEN)/$$spef.spef > $(LAYER_RC_BROKEN)/$$spef.txt; \
		status=$$?; tail -n 1 $(LAYER_RC_BROKEN)/$$spef.txt; \
		test $$status -eq 2 || { echo "FAIL layer_rc_broken: $$spef.spef gave status $$status, not 2"; exit 1; }; \
	done
	@echo "PASS layer_rc_broken: both broken extractions refused"

# FLAT TIMING
# The top and every slice copy in one netlist, each with its own SPEF,
# against the top with the slices' timing views on the same top SPEF. One
# session for each corner, mode and view. A top that has no tree yet is
# timed with FLAT_CLOCKS=ideal, in both views.
FLAT_OUT ?= build/flat
FLAT_TOP_NETLIST ?= build/top/final/$(TOP_TOP).v
FLAT_TOP_SPEF ?= build/top/final/$(TOP_TOP).spef
FLAT_SLICE_NETLIST ?= build/slice/final/$(SLICE_TOP).v
FLAT_SLICE_SPEF ?= build/slice/final/$(SLICE_TOP).spef
FLAT_SLICE_VIEWS ?= $(TOP_SLICE_VIEWS)
FLAT_CLOCKS ?= propagated
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_TCL := $(FLOW_DIR)/common/flat_timing.tcl
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach view,views flat,$(corner)_$(mode)_$(view))))

FLAT_ENV = KIT_TCL=$(abspath $(KIT_TCL)) DESIGN_CONFIG=$(TOP_CONFIG) SLICE_VIEWS=$(FLAT_SLICE_VIEWS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

flat-timing:
	$(call inputs_present,$(KIT_TCL) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
		$(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib) \
		$(foreach mode,$(FLAT_MODES),constraints/$(TOP_TOP)_$(mode).sdc),flat_timing)
	@rm -rf $(FLAT_OUT)/sessions && mkdir -p $(FLAT_OUT)/sessions
	@for session in $(FLAT_SESSIONS); do \
		set -- $${session//_/ }; \
		echo "  $$session"; \
		$(FLAT_ENV) FLAT_CORNER=$$1 FLAT_MODE=$$2 FLAT_VIEW=$$3 FLAT_SDC=constraints/$(TOP_TOP)_$$2.sdc \
			FLAT_REFERENCE_SDC=$(FLAT_OUT)/sessions/$$1_$$2_views.sdc \
			FLAT_RESULT=$(FLAT_OUT)/sessions/$$session.txt $(PNR_RUN) $(FLAT_TCL) > $(FLAT_OUT)/sessions/$$session.log 2>&1 \
			|| { tail -n 20 $(FLAT_OUT)/sessions/$$session.log; echo "FAIL flat_timing: session $$session"; exit 2; }; \
	done
	@python3 checks/flat_timing.py $(FLAT_OUT)/sessions $(FLAT_SESSIONS) | tee $(FLAT_OUT)/flat_timing.txt; \
		exit $${PIPESTATUS[0]}

# BROKEN PARASITICS
# The slice's SPEF with its first net renamed, so that the net is not found
# and its driver in every slice copy times without wire. The check must
# fail on both counts, on one corner and mode.
FLAT_BROKEN = $(FLAT_OUT)/broken

flat-timing-broken:
	$(call inputs_present,$(FLAT_SLICE_SPEF),flat_timing_broken)
	@mkdir -p $(FLAT_BROKEN)
	@sed '0,/^\*1 /s/^\(\*1 .*\)$$/\1_renamed/' $(FLAT_SLICE_SPEF) > $(FLAT_BROKEN)/renamed.spef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f checks/timing.mk flat-timing \
		FLAT_OUT=$(FLAT_BROKEN) FLAT_CORNERS=SS FLAT_MODES=func FLAT_SLICE_SPEF=$(FLAT_BROKEN)/renamed.spef \
		> $(FLAT_BROKEN)/check.log 2>&1; \
		status=$$?; grep '^FAIL' $(FLAT_BROKEN)/check.log; \
		test $$status -ne 0 || { echo "FAIL flat_timing_broken: the renamed net passed"; exit 1; }; \
		grep -q 'drivers without parasitics' $(FLAT_BROKEN)/check.log || { echo "FAIL flat_timing_broken: no driver reported"; exit 1; }; \
		grep -q 'messages while reading SPEF' $(FLAT_BROKEN)/check.log || { echo "FAIL flat_timing_broken: no SPEF message reported"; exit 1; }
	@echo "PASS flat_timing_broken: the renamed net refused"

# DRY RUN
# Until the top's final files exist: the top's last global route, with its
# netlist and estimated SPEF written from that database, and the slice's
# final netlist and SPEF.
FLAT_DRY_GROUTE ?= $(TOP_PNR)/3_2_groute.odb
FLAT_DRY = $(FLAT_OUT)/dry

flat-timing-dry:
	$(call inputs_present,$(FLAT_DRY_GROUTE) $(KIT_TCL),flat_timing)
	@rm -rf $(FLAT_DRY)/top && mkdir -p $(FLAT_DRY)/top
	$(call run_logged,$(FLAT_DRY)/top/estimate.log,KIT_TCL=$(abspath $(KIT_TCL)) CELLS_DIR=$(FLOW_DIR)/cells \
		DESIGN_CONFIG=$(TOP_CONFIG) RESULTS=$(FLAT_DRY)/top REPORTS=$(FLAT_DRY)/top CORNERS=SS \
		SLICE_VIEWS=$(TOP_SLICE_VIEWS) LAYER_RC_STEP=estimate LAYER_RC_DB=$(FLAT_DRY_GROUTE) $(PNR_RUN) $(LAYER_RC_TCL))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f checks/timing.mk flat-timing FLAT_OUT=$(FLAT_DRY) \
		FLAT_TOP_NETLIST=$(FLAT_DRY)/top/estimate.v FLAT_TOP_SPEF=$(FLAT_DRY)/top/estimate.spef FLAT_CLOCKS=ideal

# CELL COUNT
# The final netlists of both levels by kind of instance, and the whole
# block's placed cells.
CELL_COUNT_OUT ?= build/cell_count

cell-count:
	$(call inputs_present,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),cell_count)
	@mkdir -p $(CELL_COUNT_OUT)
	@python3 checks/cell_count.py $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) | tee $(CELL_COUNT_OUT)/cell_count.txt; \
		exit $${PIPESTATUS[0]}

.PHONY: slice-layer-rc top-layer-rc layer-rc-broken flat-timing flat-timing-broken flat-timing-dry cell-count

endif
