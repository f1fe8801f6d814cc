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
# An ECO's targets set SIM_RTL_LIST to the list of its patched copy.
# $(call simulate,TOP,FILES,SEED,LOG,EXTRA)
SIM_RTL_LIST ?= $(PROJECT_ROOT)/rtl/files.f
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) +define+FUNCTIONAL $(KIT_MODELS) \
	-f $(SIM_RTL_LIST) $(2) --top $(1) --seed $(3) $(5) > $(4) 2>&1

# Scan shift simulation of a netlist, with the chain lengths as plusargs
# $(call scan_simulate,NETLIST,PLUSARGS,LOG)
scan_simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) +define+FUNCTIONAL $(KIT_MODELS) $(1) \
	$(PROJECT_ROOT)/checks/scan_shift_tb.sv --top scan_shift_tb --seed 1 $(2) > $(3) 2>&1

# Four-state reset check of the chip, and the same on a copy with the
# output port's reset dropped, which must fail
XCHECK_DIR := $(BUILD)/xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@if $(call simulate,xcheck_tb,tests/xcheck/xcheck_tb.sv,1,$(XCHECK_DIR)/chip.log) \
	  && grep -q '^1 passed, 0 failed' $(XCHECK_DIR)/chip.log; then \
	  echo "xcheck: no control output unknown after reset"; \
	else echo "xcheck: FAILED"; tail -5 $(XCHECK_DIR)/chip.log; exit 1; fi
	@sh tests/cases/xcheck_drop_reset.sh rtl $(XCHECK_DIR)/bad
	@-$(SIM_TOOL) sim --threads $(SIM_THREADS) +define+FUNCTIONAL $(KIT_MODELS) \
	    $(addprefix $(XCHECK_DIR)/bad/,$(notdir $(shell cat rtl/files.f))) tests/xcheck/xcheck_tb.sv \
	    --top xcheck_tb --seed 1 > $(XCHECK_DIR)/bad.log 2>&1
	@if grep -q '^0 passed, 1 failed' $(XCHECK_DIR)/bad.log; then \
	  echo "xcheck: the copy without the output port's reset fails, as it must"; \
	else echo "xcheck: the copy without the output port's reset did not fail"; tail -5 $(XCHECK_DIR)/bad.log; exit 1; fi
