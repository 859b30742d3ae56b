ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# THREADS
# Every run pins its thread count, so that it repeats exactly.
THREADS ?= 4

# SYNTHESIS
# The script reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_PARAMS,
# KIT_TCL and CELLS_DIR from the environment.
SYNTH := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = TMPDIR=/tmp THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Flow scripts hold OpenROAD commands only, which the router takes as they are.
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
# The repair on extracted wires after routing uses the tool's own command,
# which the flow's ECO stage sources from here.
ROUTED_REPAIR := $(abspath $(TOOLS_DIR)/routed_repair.tcl)
# Length bounds on the top's scheduler outputs, set by the tool's own command
# in every stage that routes.
CROSSING_ROUTES := $(abspath $(TOOLS_DIR)/crossing_routes.tcl)

# SIMULATION
SIM := poppy

# EQUIVALENCE
# EQUIV_REF writes the reference from the RTL, EQUIV_RUN proves a job.
EQUIV := eqcheck
EQUIV_REF = $(SYNTH) ref --threads $(THREADS)
EQUIV_RUN = $(EQUIV) --config
EQUIV_JOB_TEMPLATE := $(TOOLS_DIR)/eqcheck/netlist_job.yaml
EQUIV_STRIP_PORTS := $(TOOLS_DIR)/eqcheck/strip_ports.tcl

endif
