# Bivalve-ROC build and checks

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/bivalve_roc.toml
BUILD := $(PROJECT_ROOT)/build

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tools/equiv.mk
-include model/model.mk
include checks/checks.mk

.PHONY: test unit probe signoff-function signoff-early lock

# every check of a landing
test:
	tests/run_all.sh

# Unit benches of the RTL units, two seeds each
UNIT_BENCHES := coinc_window_tb bunch_window_tb link_buffer_tb merge_tree_tb link_rx_tb config_tb out_path_tb roc_smoke_tb busy_limit_tb busy_links_tb
UNIT_SEEDS := 1 2
UNIT_DIR := $(BUILD)/unit

unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_DIR)/$$bench.$$seed.log; \
	    if $(call simulate,$$bench,tests/unit/$$bench.sv,$$seed,$$log) && grep -q ' 0 failed' $$log; then \
	      echo "unit: $$bench seed $$seed passed"; \
	    else \
	      echo "unit: $$bench seed $$seed FAILED (see $$log)"; tail -5 $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Chip testbench runs with probes on the output FIFO and on every SRAM's pins
PROBE_TESTS := workload window
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

probe:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for test in $(PROBE_TESTS); do \
	  log=$(UNIT_DIR)/chip_probe_tb.$$test.log; \
	  if $(call simulate,chip_probe_tb,$(BENCH_FILES) tests/unit/chip_probe_tb.sv,1,$$log,+test=$$test) \
	    && grep -q '^1 passed, 0 failed' $$log; then \
	    echo "probe: test $$test passed"; grep '^chip_probe_tb: ' $$log; \
	  else \
	    echo "probe: test $$test FAILED (see $$log)"; grep 'BENCH FAIL' $$log | head -5; tail -3 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Sign-off groups that need only the sources
# They are the longest step of a landing and take every core, while the
# other checks of a landing run beside them at a lower priority.
SIGNOFF_FUNCTION_CORES ?= $(shell nproc)
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_FUNCTION_CORES) \
		--out build/signoff/function

# Constraints and taps on the placed layout
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out build/signoff/lock

# The hysteresis cases of the chip bench and the settings benches, on the
# sources as they are (the sign-off's faults plant a mutant first)
.PHONY: hysteresis-tests
hysteresis-tests:
	@mkdir -p $(UNIT_DIR)/hysteresis
	@failed=0; \
	log=$(UNIT_DIR)/hysteresis/chip.log; \
	if $(call simulate,bivalve_roc_tb,$(BENCH_FILES),1,$$log,+test=hysteresis) && tail -1 $$log | grep -q 'BENCH PASS'; then \
		echo "hysteresis-tests: +test=hysteresis passed"; \
	else \
		echo "hysteresis-tests: +test=hysteresis failed: $$(grep -m1 'BENCH FAIL\|rror' $$log)"; failed=1; \
	fi; \
	for bench in config_tb busy_limit_tb busy_links_tb; do \
		log=$(UNIT_DIR)/hysteresis/$$bench.log; \
		if $(call simulate,$$bench,tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "hysteresis-tests: $$bench passed"; \
		else \
			echo "hysteresis-tests: $$bench failed: $$(grep -m1 'FAIL\|rror' $$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "hysteresis-tests: FAILED"; exit 1; fi

# The unit benches that see a register of a gated group lose an update (the
# sign-off's faults plant a mutant of a gate's enable first)
GATING_BENCHES := link_buffer_tb link_rx_tb merge_tree_tb bunch_window_tb coinc_window_tb out_path_tb config_tb roc_smoke_tb

.PHONY: gating-tests
gating-tests:
	@mkdir -p $(UNIT_DIR)/gating
	@failed=0; \
	for bench in $(GATING_BENCHES); do \
		log=$(UNIT_DIR)/gating/$$bench.log; \
		if $(call simulate,$$bench,tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "gating-tests: $$bench passed"; \
		else \
			echo "gating-tests: $$bench failed: $$(grep -m1 'FAIL\|rror' $$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gating-tests: FAILED"; exit 1; fi
