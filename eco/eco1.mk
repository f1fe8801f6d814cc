# ECO 1: busy hysteresis on the routed database of release 1.0

ifndef ORFS_RESULTS
$(error eco/eco1.mk needs flow/flow.mk included first)
endif

ECO1_BUILD     := $(PROJECT_ROOT)/build/eco1
ECO1_SRC       := $(ECO1_BUILD)/src
ECO1_SRC_REL   := build/eco1/src
ECO1_PATCHES   := $(sort $(wildcard $(PROJECT_ROOT)/eco/busy_hysteresis.*.patch))
ECO1_SOURCES   := $(wildcard $(PROJECT_ROOT)/rtl/* $(PROJECT_ROOT)/tb/* $(PROJECT_ROOT)/model/* \
	$(PROJECT_ROOT)/tests/unit/* $(PROJECT_ROOT)/tests/model/* $(PROJECT_ROOT)/tests/xcheck/*)
ECO1_DESIGN    := $(ECO1_BUILD)/design.json
ECO1_RTL_LIST  := $(ECO1_BUILD)/rtl_files.f
ECO1_PLUSARGS  := +test=hysteresis
ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/bivalve_roc.v
ECO1_REGISTERS := $(PROJECT_ROOT)/eco/busy_hysteresis.registers
ECO1_CHANGES   := $(ECO1_BUILD)/changes.tcl
ECO1_FLOW      := $(ECO1_BUILD)/flow
ECO1_REPORTS   := $(ECO1_FLOW)/reports
ECO1_ODB       := $(ECO1_FLOW)/7_eco1.odb
ECO1_DEF       := $(ECO1_FLOW)/routed.def
ECO1_SEAL      := $(ECO1_FLOW)/seal_ring.gds
ECO1_MERGED    := $(ECO1_FLOW)/merged.gds
ECO1_GDS       := $(ECO1_FLOW)/final.gds
ECO1_HANDOFF   := $(ECO1_BUILD)/handoff
ECO1_CONFIG    := signoff/bivalve_roc_eco1.toml
ECO1_REMOVED   := $(PROJECT_ROOT)/$(ECO1_CONFIG)
ECO1_SIGNOFF   := $(PROJECT_ROOT)/build/signoff/bivalve_roc_eco1
ECO1_CHECKS_DIR := $(ECO1_BUILD)/checks
ECO1_PICTURE   := $(PROJECT_ROOT)/doc/layout_eco1.png
ECO1_SIGNOFF_CORES ?= $(NUM_CORES)
ECO1_UNIT_BENCHES := busy_limit_tb

.PHONY: eco1-mutant-tests eco1-faults eco1 eco1-src eco1-synth eco1-gds eco1-handoff eco1-equiv eco1-bench eco1-xcheck eco1-stage-reports \
	eco1-scan-shift eco1-utilization eco1-current-density eco1-pads eco1-signoff-run eco1-release eco1-picture

# The ECO's layout, from the patched RTL to the GDS
eco1: $(ECO1_GDS) $(ECO1_DEF)

# Copy the sources and apply the patches
# A patch that does not apply exactly stops the build.
eco1-src: $(ECO1_SRC)/patched.ok
$(ECO1_SRC)/patched.ok: $(ECO1_PATCHES) $(ECO1_SOURCES) $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/eco/eco_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cd $(PROJECT_ROOT) && cp -r rtl tb model $(ECO1_SRC)/ && cp -r tests/unit tests/model tests/xcheck $(ECO1_SRC)/tests/
	@test -n "$(ECO1_PATCHES)" || { echo "eco1: no patches in eco/"; exit 1; }
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$(basename $$patch)"; \
		patch -d $(ECO1_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(PROJECT_ROOT) && python3 eco/eco_design.py --design design.json --src $(ECO1_SRC_REL) \
		--plusargs $(ECO1_PLUSARGS) --out $(ECO1_DESIGN) --files $(ECO1_RTL_LIST)
	sed 's|^|$(ECO1_SRC_REL)/|' $(PROJECT_ROOT)/rtl/files.f > $(ECO1_SRC)/rtl/files.f
	touch $@
$(ECO1_DESIGN) $(ECO1_RTL_LIST): $(ECO1_SRC)/patched.ok

# Synthesize the patched RTL with the release's script
eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_SRC)/patched.ok $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(ECO1_SYNTH_DIR)
	cd $(PROJECT_ROOT) && $(call synthesize,bivalve_roc,$(ECO1_RTL_LIST),$(FUNC_SDC),$(ECO1_SYNTH_DIR))
	$(call synth_summary,$(ECO1_SYNTH_DIR))

# List the cones to copy
$(ECO1_CHANGES): $(NETLIST) $(ECO1_NETLIST) $(ECO1_REGISTERS) $(PROJECT_ROOT)/eco/cones.py
	python3 $(PROJECT_ROOT)/eco/cones.py --old $(NETLIST) --new $(ECO1_NETLIST) --lib $(SLOW_LIBS) \
		--changed $(ECO1_REGISTERS) --out $@

# Apply the change to release 1.0's routed database
$(ECO1_ODB): $(ECO_ODB) $(ECO1_CHANGES) $(PROJECT_ROOT)/eco/eco1.tcl $(PROJECT_ROOT)/flow/modes.tcl \
		$(PROJECT_ROOT)/flow/route_layers.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(ECO1_REPORTS)
	cd $(PROJECT_ROOT) && export START_ODB=$(ECO_ODB) ECO_ODB=$@ ECO_CHANGES=$(ECO1_CHANGES) \
		ECO_REPORT=$(ECO1_REPORTS)/eco1.txt PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" \
		FAST_LIB_FILES="$(FAST_LIBS)" CORNERS="slow fast" FLOW_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
		FILL_CELLS="$(call flow_setting,FILL_CELLS)" MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) PROJECT_ROOT=$(PROJECT_ROOT) && \
		$(call router_run,eco/eco1.tcl,$(ECO1_REPORTS)/eco1.log)
	grep -h '^eco1:' $(ECO1_REPORTS)/eco1.log | grep -v 'cut layer'
	python3 $(PROJECT_ROOT)/eco/frozen_except.py --report $(ECO1_REPORTS)/eco1.txt --toml $(ECO1_REMOVED)

$(ECO1_DEF): $(ECO1_ODB) $(PROJECT_ROOT)/flow/write_def.tcl
	cd $(PROJECT_ROOT) && LAYOUT_ODB=$< LAYOUT_DEF=$@ $(call router_run,flow/write_def.tcl,$(ECO1_REPORTS)/write_def.log)

# GDS with seal ring and fill, as for release 1.0
eco1-gds: $(ECO1_GDS)
$(ECO1_SEAL): $(ECO1_DEF)
	rm -f $@
	size=$$(awk '/^DIEAREA \( 0 0 \)/ { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000 }' $<) && \
	test -n "$$size" || { echo "eco1: no DIEAREA from the origin in $<"; exit 1; } && \
	set -- $$size && echo "eco1: seal ring for a die of $$1 x $$2 um" && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd width=$$1 -rd height=$$2 -rd output=$@ > $(ECO1_REPORTS)/seal_ring.log 2>&1
	test -s $@ || { tail -20 $(ECO1_REPORTS)/seal_ring.log; exit 1; }
$(ECO1_MERGED): $(ECO1_DEF) $(ECO1_SEAL) $(PROJECT_ROOT)/flow/gds_merge.py
	rm -f $@
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/gds_merge.py --def $(ECO1_DEF) --top bivalve_roc \
		--lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(GDS_LEFS) --gds $(GDS_LIBRARIES) --seal $(ECO1_SEAL) --out $@ 2>&1 \
		| grep -v '^Warning: No mapping for purpose' | tee $(ECO1_REPORTS)/gds_merge.log
	test -s $@
$(ECO1_GDS): $(ECO1_MERGED) $(PROJECT_ROOT)/flow/fill.py
	rm -f $@
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/fill.py --gds $< --top bivalve_roc --threads $(FILL_THREADS) \
		--out $@ 2>&1 | tee $(ECO1_REPORTS)/fill.log
	test -s $@

# Picture of the ECO layout
eco1-picture: $(ECO1_PICTURE)
$(ECO1_PICTURE): $(ECO1_DEF) $(PROJECT_ROOT)/flow/picture.tcl
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 \
		openroad -exit -no_splash $(PROJECT_ROOT)/flow/picture.tcl > $(ECO1_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(ECO1_REPORTS)/picture.log; exit 1; }

# Hand-off views of the ECO layout
eco1-handoff: $(ECO1_GDS) $(ECO1_DEF)
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO1_HANDOFF) FINAL_ODB=$(ECO1_ODB) \
		FINAL_DEF=$(ECO1_DEF) HANDOFF_GDS=$(ECO1_GDS)

# The patched RTL's own checks
# The chip bench's every run and the unit benches, on the patched copy
eco1-bench eco1-xcheck: SIM_RTL_LIST := $(ECO1_SRC)/rtl/files.f
eco1-bench: $(ECO1_SRC)/patched.ok
	@mkdir -p $(ECO1_BUILD)/bench
	@failed=0; cd $(PROJECT_ROOT) && \
	bench=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO1_DESIGN)); \
	for plusarg in $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO1_DESIGN)); do \
		log=$(ECO1_BUILD)/bench/$${plusarg#+test=}.log; \
		if $(call simulate,bivalve_roc_tb,$$bench,1,$$log,$$plusarg) && tail -1 $$log | grep -q 'BENCH PASS' \
			&& ! grep -q 'BENCH FAIL' $$log; then \
			echo "eco1-bench: $$plusarg passed"; \
		else \
			echo "eco1-bench: $$plusarg FAILED (see $$log)"; tail -5 $$log; failed=1; \
		fi; \
	done; \
	for bench in $(UNIT_BENCHES) $(ECO1_UNIT_BENCHES); do \
		log=$(ECO1_BUILD)/bench/$$bench.log; \
		if $(call simulate,$$bench,$(ECO1_SRC)/tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "eco1-bench: unit $$bench passed"; \
		else \
			echo "eco1-bench: unit $$bench FAILED (see $$log)"; tail -5 $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

# The hysteresis cases and the settings benches on the patched copy as it is
# The copy is not made again here, so that a planted mutant stays in it
# (signoff/bivalve_roc_eco1.toml, faults).
eco1-mutant-tests: SIM_RTL_LIST := $(ECO1_SRC)/rtl/files.f
eco1-mutant-tests:
	@test -f $(ECO1_SRC)/patched.ok || { echo "eco1-mutant-tests: FAILED, no patched copy in $(ECO1_SRC)"; exit 1; }
	@mkdir -p $(ECO1_BUILD)/mutant_tests
	@failed=0; cd $(PROJECT_ROOT) && \
	bench=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO1_DESIGN)); \
	log=$(ECO1_BUILD)/mutant_tests/hysteresis.log; \
	if $(call simulate,bivalve_roc_tb,$$bench,1,$$log,+test=hysteresis) && tail -1 $$log | grep -q 'BENCH PASS'; then \
		echo "eco1-mutant-tests: +test=hysteresis passed"; \
	else \
		echo "eco1-mutant-tests: +test=hysteresis failed: $$(grep -m1 'BENCH FAIL\|rror' $$log)"; failed=1; \
	fi; \
	for bench in config_tb busy_limit_tb; do \
		log=$(ECO1_BUILD)/mutant_tests/$$bench.log; \
		if $(call simulate,$$bench,$(ECO1_SRC)/tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "eco1-mutant-tests: $$bench passed"; \
		else \
			echo "eco1-mutant-tests: $$bench failed: $$(grep -m1 'FAIL\|rror' $$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco1-mutant-tests: FAILED"; exit 1; fi

# The sign-off's fault check on the ECO's mutants alone, for the landing checks
eco1-faults: $(ECO1_SRC)/patched.ok
	signoff run $(ECO1_CONFIG) --only faults --out build/signoff/eco1_faults -j $(NUM_CORES)

# Four-state reset check of the patched RTL
eco1-xcheck: $(ECO1_SRC)/patched.ok
	@mkdir -p $(ECO1_BUILD)/xcheck
	@cd $(PROJECT_ROOT) && if $(call simulate,xcheck_tb,$(ECO1_SRC)/tests/xcheck/xcheck_tb.sv,1,$(ECO1_BUILD)/xcheck/chip.log) \
		&& grep -q '^1 passed, 0 failed' $(ECO1_BUILD)/xcheck/chip.log; then \
		echo "eco1-xcheck: no control output unknown after reset on the patched RTL"; \
	else echo "eco1-xcheck: FAILED"; tail -5 $(ECO1_BUILD)/xcheck/chip.log; exit 1; fi

# Equivalence of the ECO's routed netlist with the patched RTL
eco1-equiv: $(ECO1_ODB) $(ECO1_SRC)/patched.ok
	@$(MAKE) --no-print-directory equiv-placed EQUIV_DIR=$(ECO1_BUILD)/equiv EQUIV_PLACED=$(ECO1_ODB) \
		EQUIV_DESIGN=$(ECO1_DESIGN) EQUIV_RTL_LIST=$(ECO1_RTL_LIST)

# The project's own sign-off scripts on the ECO layout
eco1-stage-reports: $(ECO1_ODB)
	$(call stage_reports,eco1,$(ECO1_ODB),extracted)
eco1-stage-reports: REPORT_DIR := $(ECO1_CHECKS_DIR)/reports
eco1-scan-shift: $(ECO1_ODB)
	@$(MAKE) --no-print-directory check-scan-shift SCAN_ODB=$(ECO1_ODB) SCAN_BUILD=$(ECO1_CHECKS_DIR)/scan
eco1-utilization: $(ECO1_DEF)
	python3 checks/utilization.py --def $(ECO1_DEF) --config $(FLOW_CONFIG)
eco1-current-density: $(ECO1_DEF)
	python3 checks/current_density.py --ir $(ECO1_SIGNOFF)/ir --def $(ECO1_DEF) --tech-lef $(TECH_LEF)
eco1-pads: $(ECO1_DEF)
	python3 checks/pads.py --def $(ECO1_DEF) --pads flow/pads.csv --table doc/pads.rst --diagram doc/bonding.svg

# The sign-off command on the ECO layout
eco1-signoff-run:
	@mkdir -p $(ECO1_CHECKS_DIR)
	@{ signoff run $(ECO1_CONFIG) -j $(ECO1_SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(ECO1_CHECKS_DIR)/signoff.rc; } 2>&1 \
		| tee $(ECO1_CHECKS_DIR)/signoff.log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(ECO1_CHECKS_DIR)/signoff.log | tail -1); \
	echo "eco1-signoff-run: exit $$(cat $(ECO1_CHECKS_DIR)/signoff.rc), verdict '$${verdict:-none}'"; \
	test "$$verdict" = "SIGNOFF PASS"

# The release bars on the ECO layout
eco1-release:
	@mkdir -p $(ECO1_CHECKS_DIR)
	@{ signoff run $(ECO1_CONFIG) -j $(NUM_CORES) --release --out build/signoff/release_eco1; \
		echo $$? > $(ECO1_CHECKS_DIR)/release.rc; } 2>&1 | tee $(ECO1_CHECKS_DIR)/release.log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(ECO1_CHECKS_DIR)/release.log | tail -1); \
	echo "eco1-release: exit $$(cat $(ECO1_CHECKS_DIR)/release.rc), verdict '$${verdict:-none}'"; \
	test "$$verdict" = "SIGNOFF PASS"
