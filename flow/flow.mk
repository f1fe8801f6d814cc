# Bivalve-ROC layout flow

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
FLOW_CONFIG  := $(PROJECT_ROOT)/flow/config.mk
NUM_CORES    ?= 6
FLOW_VARIANT ?= base
SRAM_MACROS  := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export NUM_CORES SRAM_MACROS

SYNTH_DIR     := $(PROJECT_ROOT)/build/synth
NETLIST       := $(SYNTH_DIR)/bivalve_roc.v
RTL_FILE_LIST ?= $(FLOW_BUILD)/rtl_files.f
FUNC_SDC      := $(PROJECT_ROOT)/constraints/func.sdc
SHIFT_SDC     := $(PROJECT_ROOT)/constraints/shift.sdc

ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/bivalve_roc/$(FLOW_VARIANT)
ORFS_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/bivalve_roc/$(FLOW_VARIANT)
ORFS_MAKE     = cd $(ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_ROOT=$(PROJECT_ROOT) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(NETLIST)

FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(PROJECT_ROOT)/flow/floorplan.tcl $(PROJECT_ROOT)/flow/pad_ring.tcl \
	$(PROJECT_ROOT)/flow/pads.csv $(PROJECT_ROOT)/flow/macros.tcl $(PROJECT_ROOT)/flow/pdn.tcl \
	$(PROJECT_ROOT)/flow/scan_swap.tcl $(PROJECT_ROOT)/flow/rows.tcl

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

REPORT_DIR := $(FLOW_BUILD)/reports
flow_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(FLOW_CONFIG))
PLACED_DEF := $(FLOW_BUILD)/placed.def
PICTURE    := $(PROJECT_ROOT)/doc/placed.png

.PHONY: synth floorplan place place-picture check-floorplan congestion tool-versions \
	cts global-route route eco layout-picture

# RTL file list from the design description
$(FLOW_BUILD)/rtl_files.f: $(PROJECT_ROOT)/design.json
	mkdir -p $(@D)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILE_LIST) $(addprefix $(PROJECT_ROOT)/,$(shell cat $(RTL_FILE_LIST) 2>/dev/null)) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_ROOT) && $(call synthesize,bivalve_roc,$(RTL_FILE_LIST),$(FUNC_SDC),$(SYNTH_DIR))
	$(call synth_summary,$(SYNTH_DIR))

# Floorplan: outline, pad ring, scan flops, macros and grid
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
$(ORFS_RESULTS)/2_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(FLOORPLAN_INPUTS)
	mkdir -p $(ORFS_WORK)
	$(ORFS_MAKE) do-yosys do-1_synth do-floorplan

# Placement, then the placed checks and timing in both modes
place: $(REPORT_DIR)/placed.ok
$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(PROJECT_ROOT)/flow/scan_stitch.tcl \
		$(PROJECT_ROOT)/flow/signal_trees.tcl $(PROJECT_ROOT)/flow/lane_place.tcl $(PROJECT_ROOT)/flow/global_place_hooks.tcl \
		$(PROJECT_ROOT)/flow/spares.tcl \
		$(PROJECT_ROOT)/flow/place_repair.tcl $(SHIFT_SDC)
	$(ORFS_MAKE) do-place
$(REPORT_DIR)/placed.ok: $(ORFS_RESULTS)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(PROJECT_ROOT)/flow/place_checks.tcl
	mkdir -p $(REPORT_DIR)
	rm -f $@
	cd $(PROJECT_ROOT) && export PLACED_ODB=$(ORFS_RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) \
		REPORT_DIR=$(REPORT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
		&& MODE=func SDC=$(FUNC_SDC) $(call router_run,$(PROJECT_ROOT)/flow/place_checks.tcl,$(REPORT_DIR)/place_checks_func.log) \
		&& MODE=shift SDC=$(SHIFT_SDC) $(call router_run,$(PROJECT_ROOT)/flow/place_checks.tcl,$(REPORT_DIR)/place_checks_shift.log)
	grep -h 'place_checks:' $(REPORT_DIR)/place_checks_func.log $(REPORT_DIR)/place_checks_shift.log
	touch $@

# Picture of the placed layout
place-picture: $(PICTURE)
$(PICTURE): $(REPORT_DIR)/placed.ok $(PROJECT_ROOT)/flow/picture.tcl
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE=$@ PICTURE_WIDTH=640 \
		openroad -exit -no_splash $(PROJECT_ROOT)/flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/picture.log; exit 1; }

# Global route estimate of the placed layout, for the run record
congestion: $(REPORT_DIR)/placed.ok $(PROJECT_ROOT)/flow/congestion.tcl
	cd $(PROJECT_ROOT) && PLACED_ODB=$(ORFS_RESULTS)/3_place.odb REPORT_DIR=$(REPORT_DIR) \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
		MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		$(call router_run,$(PROJECT_ROOT)/flow/congestion.tcl,$(REPORT_DIR)/congestion.log)
	$(call congestion_summary,$(REPORT_DIR)/congestion.log)

# Wire density map of the placed layout, with its half-perimeter wire length
WIRE_MAP ?= $(PROJECT_ROOT)/doc/wire_density.png
.PHONY: wire-map
wire-map: $(REPORT_DIR)/placed.ok $(PROJECT_ROOT)/flow/congestion_map.py
	python3 $(PROJECT_ROOT)/flow/congestion_map.py --def $(PLACED_DEF) --out $(WIRE_MAP) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
		$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Tool versions, for the run records
tool-versions:
	@$(tool_versions)

# Floorplan and scan targets against the placed layout
check-floorplan: $(REPORT_DIR)/placed.ok
	python3 $(PROJECT_ROOT)/flow/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) \
		--pads $(PROJECT_ROOT)/flow/pads.csv --chains-csv $(REPORT_DIR)/scan_chains.csv

# Faults that the checks must find, from tests/cases
PLACE_CASES := sdc_unmatched.sdc:matches.nothing sdc_unconstrained.sdc:unconstrained.endpoint \
	macro_overlap.tcl:overlap supply_open.tcl:supply spare_clock_open.tcl:unclocked.register.pin
.PHONY: check-cases
check-cases: $(REPORT_DIR)/placed.ok
	@mkdir -p $(REPORT_DIR)/cases
	@cd $(PROJECT_ROOT) && passed=0 && failed=0 && \
	for case in $(PLACE_CASES); do \
		file=$${case%%:*}; expect=$${case#*:}; log=$(REPORT_DIR)/case_$${file%.*}.log; \
		case $$file in *.sdc) sdc=tests/cases/$$file; fault= ;; *) sdc=$(FUNC_SDC); fault=tests/cases/$$file ;; esac; \
		if MODE=func SDC=$$sdc PLACE_CHECKS_CASE=$$fault PLACED_ODB=$(ORFS_RESULTS)/3_place.odb \
			PLACED_DEF=$(REPORT_DIR)/case.def REPORT_DIR=$(REPORT_DIR)/cases PLATFORM_DIR=$(PLATFORM_DIR) \
			SLOW_LIBS="$(SLOW_LIBS)" $(ROUTER_RUN) flow/place_checks.tcl > $$log 2>&1; then \
			echo "check-cases: $$file passed the checks, which should have failed"; failed=$$((failed + 1)); \
		elif grep -q "FAIL.*$$expect" $$log; then \
			echo "check-cases: $$file failed as expected: $$(grep -m1 'FAIL' $$log)"; passed=$$((passed + 1)); \
		else \
			echo "check-cases: $$file failed without the expected '$$expect'"; failed=$$((failed + 1)); \
		fi; \
	done; \
	log=$(REPORT_DIR)/case_floorplan_bad.log; \
	if python3 flow/check_floorplan.py --def tests/cases/floorplan_bad.def --config $(FLOW_CONFIG) \
		--pads flow/pads.csv > $$log 2>&1; then \
		echo "check-cases: floorplan_bad.def passed, which it should not"; failed=$$((failed + 1)); \
	else \
		echo "check-cases: floorplan_bad.def failed as expected:"; grep FAIL $$log | head -8; passed=$$((passed + 1)); \
	fi; \
	log=$(REPORT_DIR)/case_scan_broken_link.log; \
	if python3 flow/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) --pads flow/pads.csv \
		--scan-case tests/cases/scan_broken_link.txt > $$log 2>&1; then \
		echo "check-cases: scan_broken_link.txt passed, which it should not"; failed=$$((failed + 1)); \
	elif grep -q 'FAIL chain 3 ends' $$log; then \
		echo "check-cases: scan_broken_link.txt failed as expected:"; grep FAIL $$log | head -4; passed=$$((passed + 1)); \
	else \
		echo "check-cases: scan_broken_link.txt failed without a broken chain"; grep FAIL $$log | head -4; failed=$$((failed + 1)); \
	fi; \
	log=$(REPORT_DIR)/case_scan_spare_untied.log; \
	if python3 flow/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) --pads flow/pads.csv \
		--scan-case tests/cases/scan_spare_untied.txt > $$log 2>&1; then \
		echo "check-cases: scan_spare_untied.txt passed, which it should not"; failed=$$((failed + 1)); \
	elif grep -q 'FAIL 1 scan flops are on no chain, such as spare_0_0_11' $$log; then \
		echo "check-cases: scan_spare_untied.txt failed as expected:"; grep FAIL $$log | head -2; passed=$$((passed + 1)); \
	else \
		echo "check-cases: scan_spare_untied.txt failed without the spare flop on no chain"; grep FAIL $$log | head -4; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Timing of a saved stage in each mode and corner, and the clock report
# $(call stage_reports,STAGE,ODB,PARASITICS)
stage_reports = @mkdir -p $(REPORT_DIR) && cd $(PROJECT_ROOT) && export LAYOUT_ODB=$(2) PARASITICS=$(3) STAGE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
		MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) && \
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
		for mode in func shift; do \
			log=$(REPORT_DIR)/$(1)_timing_$${mode}_$$corner; \
			MODE=$$mode CORNER=$$corner LIBS="$$libs" SDC=constraints/$$mode.sdc TIMING_REPORT=$$log.txt \
				$(ROUTER_RUN) flow/stage_timing.tcl > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
			grep -h 'stage_timing:' $$log.log; \
		done; \
		log=$(REPORT_DIR)/$(1)_clock_$$corner; \
		CORNER=$$corner LIBS="$$libs" SDC=$(FUNC_SDC) CLOCK_REPORT=$$log.txt \
			$(ROUTER_RUN) flow/clock_report.tcl > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
		grep -h 'clock_report:' $$log.log; \
	done; \
	log=$(REPORT_DIR)/$(1)_clock_typ; \
	CORNER=typ LIBS="$(TYP_LIBS)" SDC=$(FUNC_SDC) CLOCK_REPORT=$$log.txt \
		$(ROUTER_RUN) flow/clock_report.tcl > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
	grep -h 'clock_report:' $$log.log

# Clock tree, then setup and hold repair in both modes
CTS_INPUTS := $(PROJECT_ROOT)/flow/cts_clocks.tcl $(PROJECT_ROOT)/flow/gate_clones.tcl $(PROJECT_ROOT)/flow/cts_repair.tcl $(PROJECT_ROOT)/flow/modes.tcl \
	$(SHIFT_SDC)
cts: $(REPORT_DIR)/cts.ok
$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ORFS_MAKE) do-cts
	grep -h 'clock trunk:\|forwarded clock:\|repair:' $(ORFS_LOGS)/4_1_cts.log
$(REPORT_DIR)/cts.ok: $(ORFS_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/stage_timing.tcl \
		$(PROJECT_ROOT)/flow/clock_report.tcl $(PROJECT_ROOT)/flow/parasitics.tcl
	rm -f $@
	$(call stage_reports,cts,$<,placement)
	touch $@

# Global route, with repair in both modes
global-route: $(REPORT_DIR)/global_route.ok
$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/global_route.tcl \
		$(PROJECT_ROOT)/flow/route_layers.tcl $(PROJECT_ROOT)/flow/modes.tcl $(PROJECT_ROOT)/flow/global_route_repair.tcl
	$(ORFS_MAKE) do-grt
	$(call global_route_summary,$(ORFS_LOGS)/5_1_grt.log)
$(REPORT_DIR)/global_route.ok: $(ORFS_RESULTS)/5_1_grt.odb $(PROJECT_ROOT)/flow/stage_timing.tcl \
		$(PROJECT_ROOT)/flow/clock_report.tcl $(PROJECT_ROOT)/flow/parasitics.tcl
	rm -f $@
	$(call stage_reports,global_route,$<,global_route)
	touch $@

# Detailed route with antenna repair, then fill cells
route: $(REPORT_DIR)/route.ok
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb $(ROUTE_REPAIR_TCL) $(PROJECT_ROOT)/flow/modes.tcl \
		$(PROJECT_ROOT)/flow/cut_resistance.tcl $(EXTRACTION_TCL)
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call detailed_route_summary,$(ORFS_LOGS)/5_2_route.log)
$(REPORT_DIR)/route.ok: $(ORFS_RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/stage_timing.tcl \
		$(PROJECT_ROOT)/flow/clock_report.tcl $(PROJECT_ROOT)/flow/parasitics.tcl $(PROJECT_ROOT)/flow/cut_resistance.tcl
	rm -f $@
	$(call stage_reports,route,$<,extracted)
	touch $@

# Timing ECO on the routed database, saved as a stage of its own
# A closed layout passes through unchanged; a missed check gets a repair
# round with the changed nets routed again.
ECO_ODB := $(ORFS_RESULTS)/6_eco.odb
FINAL_ODB := $(ECO_ODB)
eco: $(REPORT_DIR)/eco.ok
$(ECO_ODB): $(ORFS_RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/eco.tcl $(PROJECT_ROOT)/flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC) \
		$(PROJECT_ROOT)/flow/cut_resistance.tcl $(EXTRACTION_TCL)
	mkdir -p $(REPORT_DIR)
	$(call eco_run,$<,$@,$(REPORT_DIR)/eco,)
$(REPORT_DIR)/eco.ok: $(ECO_ODB) $(PROJECT_ROOT)/flow/stage_timing.tcl \
		$(PROJECT_ROOT)/flow/clock_report.tcl $(PROJECT_ROOT)/flow/parasitics.tcl $(PROJECT_ROOT)/flow/cut_resistance.tcl
	rm -f $@
	$(call stage_reports,eco,$<,extracted)
	touch $@

# $(call eco_run,ROUTED_ODB,ECO_ODB,REPORT_BASE,CASE)
eco_run = cd $(PROJECT_ROOT) && export ROUTED_ODB=$(1) ECO_ODB=$(2) ECO_REPORT=$(3).txt ECO_CASE=$(4) \
	PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" CORNERS="slow fast" \
	FLOW_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) && \
	$(call router_run,flow/eco.tcl,$(3).log) && grep -h '^eco:' $(3).log

# ECO round on a routed copy with a raised hold target, which must repair it
ECO_CASE_DIR := $(FLOW_BUILD)/eco_case
.PHONY: eco-case
eco-case: $(ORFS_RESULTS)/5_route.odb
	mkdir -p $(ECO_CASE_DIR)
	$(call eco_run,$<,$(ECO_CASE_DIR)/6_eco.odb,$(ECO_CASE_DIR)/eco,tests/cases/eco_hold_raised.tcl)
	grep -q 'changed: [1-9]' $(ECO_CASE_DIR)/eco.txt || { echo "eco-case: FAIL, no repair round ran"; exit 1; }

# Picture of the routed layout
ROUTED_DEF     := $(FLOW_BUILD)/routed.def
LAYOUT_PICTURE := $(PROJECT_ROOT)/doc/layout.png
layout-picture: $(LAYOUT_PICTURE)
$(ROUTED_DEF): $(ECO_ODB) $(PROJECT_ROOT)/flow/write_def.tcl
	mkdir -p $(REPORT_DIR)
	cd $(PROJECT_ROOT) && LAYOUT_ODB=$< LAYOUT_DEF=$@ $(call router_run,flow/write_def.tcl,$(REPORT_DIR)/write_def.log)
$(LAYOUT_PICTURE): $(ROUTED_DEF) $(PROJECT_ROOT)/flow/picture.tcl
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 \
		openroad -exit -no_splash $(PROJECT_ROOT)/flow/picture.tcl > $(REPORT_DIR)/layout_picture.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/layout_picture.log; exit 1; }

# Faults that the stage reports must find, from tests/cases
.PHONY: check-stage-cases
check-stage-cases: $(ORFS_RESULTS)/4_cts.odb
	@mkdir -p $(REPORT_DIR)/cases
	@cd $(PROJECT_ROOT) && export LAYOUT_ODB=$< PARASITICS=placement PLATFORM_DIR=$(PLATFORM_DIR) \
		CORNER=slow MODE=func STAGE=case LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) && failed=0 && \
	log=$(REPORT_DIR)/case_clock_late_sram.log; \
	if CLOCK_REPORT_CASE=tests/cases/clock_late_sram.tcl CLOCK_REPORT=$(REPORT_DIR)/cases/clock_late_sram.txt \
		$(ROUTER_RUN) flow/clock_report.tcl > $$log 2>&1; then \
		echo "check-stage-cases: clock_late_sram.tcl passed, which it should not"; failed=1; \
	elif grep -q 'FAIL.*skew MISSED' $$log; then \
		echo "check-stage-cases: clock_late_sram.tcl failed as expected: $$(grep -m1 'skew' $$log)"; \
	else \
		echo "check-stage-cases: clock_late_sram.tcl failed without a skew miss"; tail -5 $$log; failed=1; \
	fi; \
	log=$(REPORT_DIR)/case_hold_share_high.log; \
	if STAGE_TIMING_CASE=tests/cases/hold_share_high.tcl TIMING_REPORT=$(REPORT_DIR)/cases/hold_share_high.txt \
		$(ROUTER_RUN) flow/stage_timing.tcl > $$log 2>&1; then \
		echo "check-stage-cases: hold_share_high.tcl passed, which it should not"; failed=1; \
	elif grep -q 'FAIL hold buffers' $$log; then \
		echo "check-stage-cases: hold_share_high.tcl failed as expected: $$(grep -m1 'hold buffers' $$log)"; \
	else \
		echo "check-stage-cases: hold_share_high.tcl failed without a hold share miss"; tail -5 $$log; failed=1; \
	fi; \
	test $$failed -eq 0
include $(PROJECT_ROOT)/flow/final.mk
include $(PROJECT_ROOT)/flow/handoff.mk
