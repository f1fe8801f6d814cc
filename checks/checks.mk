# Project's own sign-off checks

ifndef ORFS_RESULTS
$(error checks/checks.mk needs flow/flow.mk included first)
endif

CHECKS_BUILD   := $(PROJECT_ROOT)/build/checks
SIGNOFF_OUT    := $(PROJECT_ROOT)/build/signoff/bivalve_roc
FINAL_ODB      ?= $(ORFS_RESULTS)/5_route.odb
FINAL_DEF      ?= $(ROUTED_DEF)
IR_DIR         ?= $(SIGNOFF_OUT)/ir
SCAN_ODB       ?= $(FINAL_ODB)
SCAN_BUILD     := $(CHECKS_BUILD)/scan
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CASES          := $(PROJECT_ROOT)/tests/cases
SMALL_NETLIST  := $(CASES)/scan_small_netlist.v

OWN_CHECKS := utilization:check-utilization current-density:check-current-density pads:check-pads \
	scan-shift:check-scan-shift output-window:check-output-window output-window-case:output-window-case
SIGNOFF_CHECKS := build:signoff-build signoff:signoff-run stage-reports:signoff-stage-reports $(OWN_CHECKS) \
	xcheck:xcheck handoff:handoff

.PHONY: signoff signoff-build signoff-checks signoff-run signoff-stage-reports check-utilization \
	check-current-density check-pads check-scan-shift check-output-window output-window-case checks-cases \
	hysteresis-tests

# Everything from the sources to the GDS, then the command and every check
# The build is the first check rather than a prerequisite, so that the
# checks still run and report after a failed stage.
signoff:
	@MAKE="$(MAKE)" checks/run_checks.sh $(SIGNOFF_CHECKS)

signoff-build: gds $(ROUTED_DEF)

SIGNOFF_CORES ?= $(NUM_CORES)

# The project's own scripts on the layout that exists
signoff-checks:
	@MAKE="$(MAKE)" checks/run_checks.sh $(OWN_CHECKS)

# The sign-off command on the whole chip
# Only SIGNOFF PASS counts, because an open item still stands in the way.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff-run:
	@mkdir -p $(CHECKS_BUILD)
	@{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(CHECKS_BUILD)/signoff.rc; } 2>&1 \
		| tee $(CHECKS_BUILD)/signoff.log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(CHECKS_BUILD)/signoff.log | tail -1); \
	echo "signoff-run: exit $$(cat $(CHECKS_BUILD)/signoff.rc), verdict '$${verdict:-none}'"; \
	test "$$verdict" = "SIGNOFF PASS"

# The release bars on the layout that make signoff judged
# Nothing may be open, and the figures are compared with runs/signoff.csv,
# which make signoff SIGNOFF_ARGS=--record writes in a run of its own.
.PHONY: release
release:
	@mkdir -p $(CHECKS_BUILD)
	@{ signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --release --out build/signoff/release; echo $$? > $(CHECKS_BUILD)/release.rc; } 2>&1 \
		| tee $(CHECKS_BUILD)/release.log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(CHECKS_BUILD)/release.log | tail -1); \
	echo "release: exit $$(cat $(CHECKS_BUILD)/release.rc), verdict '$${verdict:-none}'"; \
	test "$$verdict" = "SIGNOFF PASS"

# Timing in both modes and corners, hold-buffer share and clock report of the final database
signoff-stage-reports: REPORT_DIR := $(CHECKS_BUILD)/reports
signoff-stage-reports:
	@test -f $(FINAL_ODB) || { echo "stage-reports: FAIL no database $(FINAL_ODB)"; exit 1; }
	$(call stage_reports,final,$(FINAL_ODB),extracted)

# Standard cells and macros over the core
check-utilization:
	python3 checks/utilization.py --def $(FINAL_DEF) --config $(FLOW_CONFIG)

# Supply currents against the technology's DC limits
check-current-density:
	python3 checks/current_density.py --ir $(IR_DIR) --def $(FINAL_DEF) --tech-lef $(TECH_LEF)

# Pad ring, pad list and bonding diagram
check-pads:
	python3 checks/pads.py --def $(FINAL_DEF) --pads flow/pads.csv --table doc/pads.rst --diagram doc/bonding.svg

# Scan chains of the stitched netlist, traced and then shifted
check-scan-shift:
	@mkdir -p $(SCAN_BUILD)
	@test -f $(SCAN_ODB) || { echo "scan-shift: FAIL no database $(SCAN_ODB)"; exit 1; }
	@echo "scan-shift: writing the netlist of $(SCAN_ODB)"
	@LAYOUT_ODB=$(SCAN_ODB) NETLIST=$(SCAN_BUILD)/netlist.v \
		$(call router_run,checks/write_netlist.tcl,$(SCAN_BUILD)/write_netlist.log)
	@$(call scan_check,$(SCAN_BUILD)/netlist.v,$(SCAN_BUILD))

# Output port at both ends of the clk high-time window
# The ends bound the high time that the board may give clk. Each corner is
# timed in a session of its own on the extracted routes.
CLK_HIGH_MIN_NS ?= 4.80
CLK_HIGH_MAX_NS ?= 5.65
OUTPUT_WINDOW_DIR := $(CHECKS_BUILD)/output_window

check-output-window:
	@$(call output_window,$(CLK_HIGH_MIN_NS),$(CLK_HIGH_MAX_NS),slow typ fast,$(OUTPUT_WINDOW_DIR))

# The layout must fail a window whose low end of 4.65 ns, 0.15 ns below the
# stated one, leaves the output port short of setup at fast
output-window-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	@passed=0; failed=0; \
	$(call expect_failure,output_window_layout,( $(call output_window,4.65,$(CLK_HIGH_MAX_NS),fast,$(CHECKS_BUILD)/cases/output_window) ),FAIL fast low 4.650 ns: setup slack -[0-9.]* ns at .* is negative); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Time the output port at each corner, then judge the reports
# $(call output_window,LOW,HIGH,CORNERS,DIR)
output_window = test -f $(FINAL_ODB) || { echo "output-window: FAIL no database $(FINAL_ODB)"; exit 1; }; \
	mkdir -p $(4) && rm -f $(4)/*.txt && cd $(PROJECT_ROOT) && status=0 && \
	for corner in $(3); do \
		case $$corner in slow) libs="$(SLOW_LIBS)" ;; typ) libs="$(TYP_LIBS)" ;; fast) libs="$(FAST_LIBS)" ;; \
			*) echo "output-window: FAIL unknown corner $$corner"; status=1; continue ;; esac; \
		echo "output-window: $$corner corner, clk high time $(1) and $(2) ns"; \
		CORNER=$$corner LIBS="$$libs" LAYOUT_ODB=$(FINAL_ODB) SDC=$(FUNC_SDC) PARASITICS=extracted \
			PLATFORM_DIR=$(PLATFORM_DIR) HIGH_TIMES="low $(1) high $(2)" WINDOW_REPORT=$(4)/$$corner.txt \
			$(ROUTER_RUN) checks/output_window.tcl > $(4)/$$corner.log 2>&1 \
			|| { echo "output-window: FAIL the $$corner session, see $(4)/$$corner.log"; tail -5 $(4)/$$corner.log; status=1; }; \
	done; \
	python3 checks/output_window.py --window $(1) $(2) --corners $(3) --dir $(4) && test $$status -eq 0

# Trace a netlist's chains, then simulate them
# $(call scan_check,NETLIST,DIR)
# SCAN_OFF_CHAIN names flops that a change keeps off the chains.
SCAN_OFF_CHAIN ?=
scan_check = python3 checks/scan_chains.py --netlist $(1) --table $(2)/chains.csv --plusargs $(2)/chains.args \
	$(foreach flop,$(SCAN_OFF_CHAIN),--off-chain '$(flop)') \
	&& echo "scan-shift: simulating the chains of $(1)" \
	&& { $(call scan_simulate,$(1),$$(cat $(2)/chains.args),$(2)/shift.log) ; \
		grep '^scan_shift: \(chain\|FAIL\)' $(2)/shift.log; grep -q '^6 passed, 0 failed' $(2)/shift.log \
		|| { echo "scan-shift: FAIL the shift simulation, see $(2)/shift.log"; tail -5 $(2)/shift.log; false; }; }

# Each check must fail on its bad input from tests/cases
# $(call expect_failure,NAME,COMMAND,PATTERN)
expect_failure = if $(2) > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
		echo "checks-cases: $(1) passed, which it must not"; failed=$$((failed + 1)); \
	elif grep -q "$(3)" $(CHECKS_BUILD)/cases/$(1).log; then \
		echo "checks-cases: $(1) failed as it must: $$(grep -m1 "$(3)" $(CHECKS_BUILD)/cases/$(1).log)"; \
		passed=$$((passed + 1)); \
	else \
		echo "checks-cases: $(1) failed without '$(3)'"; tail -5 $(CHECKS_BUILD)/cases/$(1).log; \
		failed=$$((failed + 1)); \
	fi

# Bad inputs, and the small netlist that must pass
# The pad case edits a copy of the placed layout, so it needs make place first.
checks-cases:
	@mkdir -p $(CHECKS_BUILD)/cases/scan_good $(CHECKS_BUILD)/cases/scan_cut $(CHECKS_BUILD)/cases/scan_enable
	@passed=0; failed=0; \
	$(call expect_failure,utilization_oblong,python3 checks/utilization.py \
		--def $(CASES)/utilization_oblong.def --config $(FLOW_CONFIG),FAIL the core is not square); \
	sed -f $(CASES)/pads_swapped.sed $(PLACED_DEF) > $(CHECKS_BUILD)/cases/pads_swapped.def; \
	$(call expect_failure,pads_swapped,python3 checks/pads.py \
		--def $(CHECKS_BUILD)/cases/pads_swapped.def --pads flow/pads.csv,FAIL the north pads are out of order); \
	$(call expect_failure,current_over,python3 checks/current_density.py --ir $(CASES)/current_over \
		--def $(CASES)/current_case.def --tech-lef $(TECH_LEF),FAIL Metal1: .* over the limit); \
	$(call expect_failure,current_unparsed,python3 checks/current_density.py --ir $(CASES)/current_unparsed \
		--def $(CASES)/current_case.def --tech-lef $(TECH_LEF),FAIL .*unparsed line); \
	if ( $(call scan_check,$(SMALL_NETLIST),$(CHECKS_BUILD)/cases/scan_good) ) \
		> $(CHECKS_BUILD)/cases/scan_good.log 2>&1; then \
		echo "checks-cases: scan_small_netlist passed, as it must"; passed=$$((passed + 1)); \
	else \
		echo "checks-cases: scan_small_netlist failed, which it must not"; tail -5 $(CHECKS_BUILD)/cases/scan_good.log; \
		failed=$$((failed + 1)); \
	fi; \
	sed -f $(CASES)/scan_cut_scd.sed $(SMALL_NETLIST) > $(CHECKS_BUILD)/cases/scan_cut/netlist.v; \
	$(call expect_failure,scan_cut_scd,( $(call scan_check,$(CHECKS_BUILD)/cases/scan_cut/netlist.v,$(CHECKS_BUILD)/cases/scan_cut) ),FAIL chain .* broken); \
	sed -f $(CASES)/scan_tie_sce.sed $(SMALL_NETLIST) > $(CHECKS_BUILD)/cases/scan_enable/netlist.v; \
	$(call expect_failure,scan_tie_sce,( $(call scan_check,$(CHECKS_BUILD)/cases/scan_enable/netlist.v,$(CHECKS_BUILD)/cases/scan_enable) ),FAIL chain .* differ); \
	mkdir -p $(CHECKS_BUILD)/cases/scan_spare; \
	sed -f $(CASES)/scan_spare_open.sed $(SMALL_NETLIST) > $(CHECKS_BUILD)/cases/scan_spare/netlist.v; \
	$(call expect_failure,scan_spare_open,( $(call scan_check,$(CHECKS_BUILD)/cases/scan_spare/netlist.v,$(CHECKS_BUILD)/cases/scan_spare) ),FAIL 1 scan flops are on no chain); \
	$(call expect_failure,scan_off_chain_untied,python3 checks/scan_chains.py --netlist $(CHECKS_BUILD)/cases/scan_spare/netlist.v \
		--off-chain spare_0_0_11,FAIL spare_0_0_11 is named off the chains but its scan enable); \
	mkdir -p $(CHECKS_BUILD)/cases/antenna; \
	if $(PYTHON_EXE) $(CASES)/antenna_plate.py $(CHECKS_BUILD)/cases/antenna > $(CHECKS_BUILD)/cases/antenna_write.log 2>&1; then \
		$(call expect_failure,antenna_plate,python3 checks/antenna_strict.py --gds $(CHECKS_BUILD)/cases/antenna/antenna_plate.gds \
			--top antenna_case --out $(CHECKS_BUILD)/cases/antenna/plate --threads 1,Ant.b_Metal1: [0-9]* markers); \
		if python3 checks/antenna_strict.py --gds $(CHECKS_BUILD)/cases/antenna/antenna_plain.gds --top antenna_case \
			--out $(CHECKS_BUILD)/cases/antenna/plain --threads 1 > $(CHECKS_BUILD)/cases/antenna_plain.log 2>&1; then \
			echo "checks-cases: antenna_plain passed, as it must"; passed=$$((passed + 1)); \
		else \
			echo "checks-cases: antenna_plain failed, which it must not"; tail -5 $(CHECKS_BUILD)/cases/antenna_plain.log; \
			failed=$$((failed + 1)); \
		fi; \
	else \
		echo "checks-cases: the antenna cases could not be written"; tail -5 $(CHECKS_BUILD)/cases/antenna_write.log; \
		failed=$$((failed + 1)); \
	fi; \
	$(call expect_failure,wire_power_silent,python3 checks/wire_power.py $(CASES)/wire_power_silent,FAIL driver u_drive_b.X of net net_b has no activity); \
	$(call expect_failure,eco1_removed_short,python3 eco/frozen_except.py --report $(CASES)/eco1_removed_report.txt \
		--toml $(CASES)/eco1_removed_short.toml,FAIL .* 1 removed cells not listed (_10002_)); \
	$(call output_window_case,output_window_short,fast,,FAIL fast low 4.750 ns: setup slack -0.042 ns at out_data.1. is negative); \
	$(call output_window_case,output_window_missing,slow typ,typ,FAIL typ high 5.600 ns: no hold section); \
	$(call output_window_case,output_window_leaf,slow typ,slow,FAIL slow low 4.750 ns: out_clk rises at 5.000 ns and does not follow); \
	if python3 checks/output_window.py --window 4.75 5.60 --corners slow typ --dir $(CASES)/output_window \
		> $(CHECKS_BUILD)/cases/output_window_good.log 2>&1; then \
		echo "checks-cases: output_window_good passed, as it must"; passed=$$((passed + 1)); \
	else \
		echo "checks-cases: output_window_good failed, which it must not"; tail -5 $(CHECKS_BUILD)/cases/output_window_good.log; \
		failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Judge a copy of the base layout's output window reports, one of them edited
# $(call output_window_case,CASE,CORNERS,EDITED_CORNER,PATTERN)
output_window_case = rm -rf $(CHECKS_BUILD)/cases/$(1) && mkdir -p $(CHECKS_BUILD)/cases/$(1) && \
	cp $(CASES)/output_window/*.txt $(CHECKS_BUILD)/cases/$(1)/ && \
	$(if $(3),sed -f $(CASES)/$(1).sed $(CASES)/output_window/$(3).txt > $(CHECKS_BUILD)/cases/$(1)/$(3).txt && ,) \
	$(call expect_failure,$(1),python3 checks/output_window.py --window 4.75 5.60 --corners $(2) \
		--dir $(CHECKS_BUILD)/cases/$(1),$(4))

# Antenna rules on the whole final GDS, pad cells, bond pads and SRAMs
# included, with a stricter copy of the kit's deck that counts a diode only
# where the judged layer already reaches it (about 20 minutes, one thread
# for most of it). Not part of make signoff.
ANTENNA_GDS     ?= $(FLOW_BUILD)/results/final.gds
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict
antenna-strict:
	python3 checks/antenna_strict.py --gds $(ANTENNA_GDS) --top bivalve_roc --out $(CHECKS_BUILD)/antenna \
		--threads $(ANTENNA_THREADS)

# Hand-off views against the layout they came from
HANDOFF_CASES := $(CHECKS_BUILD)/handoff_cases
handoff_views = python3 checks/handoff_views.py --dir $(HANDOFF_DIR) --def $(FINAL_DEF) --pads flow/pads.csv \
	--final-gds $(HANDOFF_GDS) --constraints constraints --sdc-generator flow/handoff_sdc.tcl \
	--timer "$(ROUTER_RUN)" --timer-libs "$(SLOW_LIBS)" --log-dir $(CHECKS_BUILD)/handoff_sdc

.PHONY: check-handoff handoff-cases
check-handoff:
	@$(handoff_views)

# Edit a copy of one view, then expect its check to fail
# $(call handoff_case,CASE,CHECK,VIEW,SOURCE,PATTERN)
handoff_case = if sed -f $(CASES)/$(1).sed $(4) > $(HANDOFF_CASES)/$(1).in; then \
		$(call expect_failure,$(1),$(handoff_views) --only $(2) --view $(3)=$(HANDOFF_CASES)/$(1).in,$(5)); \
	else \
		echo "handoff-cases: $(1) could not edit $(4)"; failed=$$((failed + 1)); \
	fi

# Bad copies of the views in build/handoff, each of which must fail
handoff-cases:
	@test -f $(HANDOFF_DIR)/handoff.ok || { echo "handoff-cases: FAIL no hand-off views in $(HANDOFF_DIR)"; exit 1; }
	@mkdir -p $(HANDOFF_CASES) $(CHECKS_BUILD)/cases
	@passed=0; failed=0; \
	$(call handoff_case,handoff_lef_side,lef,lef,$(HANDOFF_DIR)/bivalve_roc.lef,FAIL lef: pin link0_clk stands on the west side); \
	$(call handoff_case,handoff_lef_size,lef,lef,$(HANDOFF_DIR)/bivalve_roc.lef,FAIL lef: macro size); \
	$(call handoff_case,handoff_lef_layer,lef,lef,$(HANDOFF_DIR)/bivalve_roc.lef,FAIL lef: bond pad of busy .* is not a TopMetal2 shape); \
	$(call handoff_case,handoff_lib_port,liberty,liberty_slow,$(HANDOFF_DIR)/bivalve_roc_slow.lib,FAIL liberty slow: port ring_out of the netlist is missing); \
	$(call handoff_case,handoff_lib_clock,liberty,liberty_typ,$(HANDOFF_DIR)/bivalve_roc_typ.lib,FAIL liberty typ: pin ring_clk is not marked as a clock); \
	$(call handoff_case,handoff_lib_slow_as_fast,liberty,liberty_fast,$(HANDOFF_DIR)/bivalve_roc_slow.lib,FAIL liberty: .* not slowest at slow and fastest at fast); \
	$(call handoff_case,handoff_log_corners,liberty,log_slow,$(HANDOFF_DIR)/slow.log,FAIL liberty slow: its session also read); \
	$(call handoff_case,handoff_log_cuts,liberty,log_slow,$(HANDOFF_DIR)/slow.log,FAIL liberty slow: its session set the resistance of the cut layers); \
	$(call handoff_case,handoff_log_engine,liberty,log_slow,$(HANDOFF_DIR)/slow.log,FAIL liberty slow: its session did not choose the extraction engine); \
	$(call handoff_case,handoff_log_spef,liberty,log_slow,$(HANDOFF_DIR)/slow.log,FAIL liberty slow: its session read the parasitics bivalve_roc_typ.spef); \
	$(call handoff_case,handoff_spef_unknown,spef,spef_typ,$(HANDOFF_DIR)/bivalve_roc_typ.spef,FAIL spef: net _99005_ is unknown to the netlist); \
	$(call handoff_case,handoff_spef_missing,spef,spef_typ,$(HANDOFF_DIR)/bivalve_roc_typ.spef,FAIL spef: net .* has wires in the layout but no parasitics); \
	$(call handoff_case,handoff_spef_unscaled,spef,spef_slow,$(HANDOFF_DIR)/bivalve_roc_typ.spef,FAIL spef slow: net .* not 1.12 times the typical); \
	$(call handoff_case,handoff_netlist_port,netlist,netlist,$(HANDOFF_DIR)/bivalve_roc.v,FAIL netlist: rst_b is a port of only one); \
	$(call handoff_case,handoff_sdc_changed,sdc,sdc_func,$(HANDOFF_DIR)/bivalve_roc_func.sdc,FAIL sdc func: .* differs from the copy); \
	$(call handoff_case,handoff_sdc_copied,sdc,sdc_func,$(FUNC_SDC),FAIL sdc func: read on its own it generates out_clk from clk_leaf); \
	$(call handoff_case,handoff_sdc_shift_copied,sdc,sdc_shift,$(SHIFT_SDC),FAIL sdc shift: read on its own it leaves clock clk ideal); \
	$(call handoff_case,handoff_sdc_ideal,sdc,sdc_func,$(HANDOFF_DIR)/bivalve_roc_func.sdc,FAIL sdc func: read on its own it leaves clock out_clk ideal); \
	head -c 1048576 $(HANDOFF_DIR)/bivalve_roc.gds > $(HANDOFF_CASES)/handoff_gds_cut.in; \
	$(call expect_failure,handoff_gds_cut,$(handoff_views) --only gds --view gds=$(HANDOFF_CASES)/handoff_gds_cut.in,FAIL gds: the hand-off GDS differs); \
	rm -f $(HANDOFF_CASES)/*.in; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Power of the last sign-off run by unit and group, beside an earlier table
# when POWER_BEFORE names one
POWER_BEFORE ?=
.PHONY: power-by-unit
power-by-unit:
	python3 checks/power_by_unit.py $(SIGNOFF_OUT)/power/instances.tsv $(POWER_BEFORE)

# Switching power of the routed wires of the last sign-off run, by driver group
.PHONY: wire-power
wire-power:
	python3 checks/wire_power.py $(SIGNOFF_OUT)
