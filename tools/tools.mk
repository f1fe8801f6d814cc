# Tools of the flow

ifndef TOOLS_MK
TOOLS_MK := 1

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
TOOLS_DIR := $(PROJECT_ROOT)/tools

SYNTH_TOOL  ?= gatesyn
ROUTER_EXE  ?= $(shell command -v laypnr)
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# Versions, for the run records
tool_versions = $(SYNTH_TOOL) --version; $(ROUTER_EXE) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Synthesis of TOP from a file list, under an SDC, into a folder
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR)
SYNTH_THREADS ?= 6
synthesize = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SYNTH_THREADS=$(SYNTH_THREADS) \
	SRAM_MACROS="$(SRAM_MACROS)" \
	$(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }
synth_summary = grep -E 'FLOW-04[0-6]' $(1)/synth.log

# Layout sessions of the project's own scripts
# $(call router_run,SCRIPT,LOG)
ROUTER_RUN = $(ROUTER_EXE) -exit -threads $(NUM_CORES)
router_run = $(ROUTER_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Summary lines of a global route estimate
# $(call congestion_summary,LOG)
congestion_summary = grep -E 'GRT-(9010|9011|0018)' $(1)

# Clock tree options
# The router bounds the skew of a tree only when -max_skew is given. Its
# -no_timing builds the tree for balance alone, without skew spent on data
# paths.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CLOCK_SKEW_BOUND_NS) -apply_ndr $(CLOCK_NDR) \
	-sink_clustering_max_diameter $(CLOCK_CLUSTER_DIAMETER_UM) -buf_list "$(CLOCK_TREE_CELLS)" -no_timing

# Repair on the extracted routes, a hook with the router's own command
ROUTE_REPAIR_TCL = $(TOOLS_DIR)/route_repair.tcl

# Extraction engine of the hand-off views and the ECO's timing
export EXTRACTION_TCL = $(TOOLS_DIR)/extraction.tcl

# Summary lines of the route logs
# $(call global_route_summary,LOG) and $(call detailed_route_summary,LOG)
global_route_summary = grep -h -E 'GRT-(9010|9011|0018)|RSZ-0032|global route:' $(1)
detailed_route_summary = grep -h -E 'DRT-0199|ANT-0002|detailed route:' $(1) | tail -12

endif
