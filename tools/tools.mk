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

endif
