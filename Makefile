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

# The busy history cases of the chip bench and the settings and bunch window
# benches, on the sources as they are (the sign-off's faults plant a mutant
# first)
# The chip bench is locked, so its busy history cases stay a patch, which is
# applied to a copy of the bench and never to tb/ itself.
BUSY_SEEN_DIR   := $(UNIT_DIR)/busy_seen
BUSY_SEEN_PATCH := tests/cases/busy_seen_bench.patch
BUSY_SEEN_BENCH := $(patsubst tb/%,$(BUSY_SEEN_DIR)/tb/%,$(BENCH_FILES))

.PHONY: busy-seen-tests
busy-seen-tests:
	@rm -rf $(BUSY_SEEN_DIR)
	@mkdir -p $(BUSY_SEEN_DIR)
	@cp -r tb $(BUSY_SEEN_DIR)/
	@if patch -d $(BUSY_SEEN_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(BUSY_SEEN_PATCH) > $(BUSY_SEEN_DIR)/patch.log 2>&1; then \
		echo "busy-seen-tests: $(BUSY_SEEN_PATCH) applied to a copy of tb/"; \
	else \
		echo "busy-seen-tests: $(BUSY_SEEN_PATCH) does not apply to tb/"; cat $(BUSY_SEEN_DIR)/patch.log; \
		echo "busy-seen-tests: FAILED"; exit 1; \
	fi
	@failed=0; \
	log=$(BUSY_SEEN_DIR)/chip.log; \
	if $(call simulate,bivalve_roc_tb,$(BUSY_SEEN_BENCH),1,$$log,+test=busy_seen) \
		&& tail -1 $$log | grep -q 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
		echo "busy-seen-tests: +test=busy_seen passed"; \
	else \
		echo "busy-seen-tests: +test=busy_seen failed: $$(grep -m1 'BENCH FAIL\|rror' $$log)"; failed=1; \
	fi; \
	for bench in config_tb bunch_window_tb; do \
		log=$(BUSY_SEEN_DIR)/$$bench.log; \
		if $(call simulate,$$bench,tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "busy-seen-tests: $$bench passed"; \
		else \
			echo "busy-seen-tests: $$bench failed: $$(grep -m1 'FAIL\|rror' $$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "busy-seen-tests: FAILED"; exit 1; fi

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

# Assertions seen to fail on an unknown value
# Each patch in tests/cases/assert_*.patch takes the reset off one register of
# a copy of the RTL. Its header names the unit bench and the assertion that
# reads the register, which must fail on the patched copy and not on a plain
# one. ASSERT_CASES_RTL selects another RTL folder to try the cases on.
ASSERT_CASES_RTL ?= $(PROJECT_ROOT)/rtl
ASSERT_CASES_DIR := $(BUILD)/assert_cases
ASSERT_CASES_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/assert_*.patch))

.PHONY: assert-cases

# The simulator reads the list of the copy in hand, which the loop sets.
assert-cases: SIM_RTL_LIST = $$list
assert-cases:
	@test -n "$(ASSERT_CASES_PATCHES)" || { echo "assert-cases: no patches in tests/cases"; exit 1; }
	@failed=0; \
	for patch in $(ASSERT_CASES_PATCHES); do \
	  case=$$(basename $$patch .patch); \
	  bench=$$(sed -n 's/^bench: //p' $$patch); \
	  assertion=$$(sed -n 's/^assertion: //p' $$patch); \
	  file=$$(sed -n 's|^+++ b/||p' $$patch); \
	  for copy in plain patched; do \
	    dir=$(ASSERT_CASES_DIR)/$$case/$$copy; \
	    log=$$dir/$$bench.log; \
	    list=$$dir/files.f; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(ASSERT_CASES_RTL) $$dir/rtl || exit 1; \
	    sed "s|^rtl/|$$dir/rtl/|" $(ASSERT_CASES_RTL)/files.f > $$list; \
	    if [ $$copy = patched ] && ! patch -d $$dir -p1 --batch --forward --no-backup-if-mismatch \
	        --reject-file=- < $$patch > $$dir/patch.log; then \
	      echo "assert-cases: $$case does not apply"; cat $$dir/patch.log; failed=1; continue; \
	    fi; \
	    if [ "$$(grep -cF -- "$$assertion" $$dir/$$file)" != 1 ]; then \
	      echo "assert-cases: $$case: '$$assertion' is not exactly once in $$file"; failed=1; continue; \
	    fi; \
	    where=$$(basename $$file):$$(grep -nF -- "$$assertion" $$dir/$$file | cut -d: -f1); \
	    echo "assert-cases: $$case: $$bench on the $$copy copy, watching $$where"; \
	    $(call simulate,$$bench,$(PROJECT_ROOT)/tests/unit/$$bench.sv,1,$$log); \
	    if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed' $$log; then \
	      echo "assert-cases: $$case: $$bench did not finish on the $$copy copy (see $$log)"; tail -5 $$log; \
	      failed=1; continue; \
	    fi; \
	    hits=$$(grep -cE "$$where([^0-9]|$$)" $$log); \
	    if [ $$copy = patched ] && [ $$hits -eq 0 ]; then \
	      echo "assert-cases: $$case: the assertion at $$where never failed on the patched copy (see $$log)"; failed=1; \
	    elif [ $$copy = plain ] && [ $$hits -ne 0 ]; then \
	      echo "assert-cases: $$case: the assertion at $$where failed $$hits times on the plain copy (see $$log)"; failed=1; \
	    else \
	      echo "assert-cases: $$case: the assertion at $$where failed $$hits times on the $$copy copy, as it must"; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "assert-cases: FAILED"; exit 1; fi
