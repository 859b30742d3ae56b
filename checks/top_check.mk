# TOP FLOORPLAN AND SCAN CHECK
# Runs on the placed DEF by default. The DEF is no prerequisite, so that the
# check never starts the flow, and the script fails when it is missing.
TOP_CHECK_DEF ?= $(TOP_PNR)/3_1_gplace.def
TOP_CHECK_DIR ?= $(TOP_OUT)/checks
TOP_CHECK_ENV = KIT_TCL=$(abspath $(KIT_TCL)) DESIGN_CONFIG=$(TOP_CONFIG) SLICE_VIEWS=$(TOP_SLICE_VIEWS)

top-check: $(KIT_TCL)
	$(call run_logged,$(TOP_CHECK_DIR)/top_floorplan_check.log,$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_CHECK_DEF) \
		$(PNR_RUN) checks/top_floorplan_check.tcl)
	@grep -E '^(PASS|FAIL|top floorplan check)' $(TOP_CHECK_DIR)/top_floorplan_check.log

# BROKEN INPUT
# A copy of the DEF with slice 1 moved 2 um to the left, which widens the
# channel of slices 1 and 2 to 13.88 um. The target passes only if the check
# fails, and on that channel.
TOP_BROKEN_DEF = $(TOP_CHECK_DIR)/broken_channel.def
TOP_BROKEN_LOG = $(TOP_CHECK_DIR)/top_floorplan_check_broken.log

top-check-broken: $(KIT_TCL)
	@mkdir -p $(TOP_CHECK_DIR)
	@test -f $(TOP_CHECK_DEF) || { echo "missing $(TOP_CHECK_DEF)"; exit 1; }
	@awk '/^ *- u_slice1 / && !moved { $$7 -= 2000; moved = 1 } { print } END { exit !moved }' \
		$(TOP_CHECK_DEF) > $(TOP_BROKEN_DEF) || { echo "u_slice1 not found in $(TOP_CHECK_DEF)"; exit 1; }
	@if $(TOP_CHECK_ENV) CHECK_DEF=$(TOP_BROKEN_DEF) $(PNR_RUN) checks/top_floorplan_check.tcl \
		> $(TOP_BROKEN_LOG) 2>&1; then echo "the check passed a slice moved by 2 um"; exit 1; fi
	@grep -E '^(FAIL|top floorplan check)' $(TOP_BROKEN_LOG)
	@grep -q '^FAIL channels: .*1-2 13.880' $(TOP_BROKEN_LOG) || { echo "the check failed, but not on the channel"; exit 1; }
	@echo "broken input rejected"

.PHONY: top-check top-check-broken
