# Simulator and equivalence checker commands

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif

SIM_TOOL ?= poppy
SIM_THREADS ?= 2

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four-state simulation of TOP from the RTL list and further files
# $(call simulate,TOP,FILES,SEED,LOG,EXTRA)
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) +define+FUNCTIONAL $(KIT_MODELS) \
	-f $(PROJECT_ROOT)/rtl/files.f $(2) --top $(1) --seed $(3) $(5) > $(4) 2>&1
