# ECO 2: per-link busy history on the routed database of release 2.0

ifndef ORFS_RESULTS
$(error eco/eco2.mk needs flow/flow.mk included first)
endif

ECO2_BUILD     := $(PROJECT_ROOT)/build/eco2
ECO2_SRC       := $(ECO2_BUILD)/src
ECO2_SRC_REL   := build/eco2/src
ECO2_PATCHES   := $(sort $(wildcard $(PROJECT_ROOT)/eco/busy_seen.*.patch))
ECO2_SOURCES   := $(wildcard $(PROJECT_ROOT)/rtl/* $(PROJECT_ROOT)/tb/* $(PROJECT_ROOT)/model/* \
	$(PROJECT_ROOT)/tests/unit/* $(PROJECT_ROOT)/tests/model/* $(PROJECT_ROOT)/tests/xcheck/*)
ECO2_DESIGN    := $(ECO2_BUILD)/design.json
ECO2_RTL_LIST  := $(ECO2_BUILD)/rtl_files.f
ECO2_PLUSARGS  := +test=busy_seen
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/bivalve_roc.v
ECO2_REGISTERS := $(PROJECT_ROOT)/eco/busy_seen.registers
ECO2_CHANGES   := $(ECO2_BUILD)/flow/changes.tcl
ECO2_FLOW      := $(ECO2_BUILD)/flow
ECO2_REPORTS   := $(ECO2_FLOW)/reports
ECO2_ODB       := $(ECO2_FLOW)/7_eco2.odb
ECO2_DEF       := $(ECO2_FLOW)/routed.def
ECO2_SEAL      := $(ECO2_FLOW)/seal_ring.gds
ECO2_MERGED    := $(ECO2_FLOW)/merged.gds
ECO2_GDS       := $(ECO2_FLOW)/final.gds
ECO2_HANDOFF   := $(ECO2_BUILD)/handoff
ECO2_CONFIG    := signoff/bivalve_roc_eco2.toml
ECO2_SIGNOFF   := $(PROJECT_ROOT)/build/signoff/bivalve_roc_eco2
ECO2_CHECKS_DIR := $(ECO2_BUILD)/checks
ECO2_PICTURE   := $(PROJECT_ROOT)/doc/layout_eco2.png
ECO2_SIGNOFF_CORES ?= $(NUM_CORES)

.PHONY: eco2-cases eco2-masks eco2-mutant-tests eco2-faults eco2 eco2-src eco2-synth eco2-gds eco2-handoff eco2-equiv eco2-bench eco2-xcheck eco2-stage-reports \
	eco2-scan-shift eco2-utilization eco2-current-density eco2-pads eco2-signoff-run eco2-release eco2-picture

# The ECO's layout, from the patched RTL to the GDS
eco2: $(ECO2_GDS) $(ECO2_DEF)

# Copy the sources and apply the patches
# A patch that does not apply exactly stops the build.
eco2-src: $(ECO2_SRC)/patched.ok
$(ECO2_SRC)/patched.ok: $(ECO2_PATCHES) $(ECO2_SOURCES) $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/eco/eco_design.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cd $(PROJECT_ROOT) && cp -r rtl tb model $(ECO2_SRC)/ && cp -r tests/unit tests/model tests/xcheck $(ECO2_SRC)/tests/
	@test -n "$(ECO2_PATCHES)" || { echo "eco2: no patches in eco/"; exit 1; }
	@for patch in $(ECO2_PATCHES); do \
		echo "eco2: applying $$(basename $$patch)"; \
		patch -d $(ECO2_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(PROJECT_ROOT) && python3 eco/eco_design.py --design design.json --src $(ECO2_SRC_REL) \
		--plusargs $(ECO2_PLUSARGS) --out $(ECO2_DESIGN) --files $(ECO2_RTL_LIST)
	sed 's|^|$(ECO2_SRC_REL)/|' $(PROJECT_ROOT)/rtl/files.f > $(ECO2_SRC)/rtl/files.f
	touch $@
$(ECO2_DESIGN) $(ECO2_RTL_LIST): $(ECO2_SRC)/patched.ok

# Synthesize the patched RTL with the release's script
eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(ECO2_SRC)/patched.ok $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(ECO2_SYNTH_DIR)
	cd $(PROJECT_ROOT) && $(call synthesize,bivalve_roc,$(ECO2_RTL_LIST),$(FUNC_SDC),$(ECO2_SYNTH_DIR))
	$(call synth_summary,$(ECO2_SYNTH_DIR))

# Change list on the spare cells, from the patched netlist and the start layout
ECO2_START_NETLIST := $(ECO2_FLOW)/start.v
ECO2_PATCHED_DEF   := $(ECO2_FLOW)/patched.def
ECO2_CHANGED_NETS  := $(ECO2_FLOW)/changed_nets.txt
ECO2_ROUTED_NETS   := $(ECO2_FLOW)/routed_changes.def
ECO2_TOP_LAYER     := Metal4
$(ECO2_START_NETLIST): $(ECO_ODB) $(TOOLS_DIR)/write_netlist.tcl
	mkdir -p $(ECO2_REPORTS)
	cd $(PROJECT_ROOT) && PLACED_ODB=$(ECO_ODB) NETLIST=$@ PROOF_NETLIST=$(ECO2_FLOW)/start_proof.v \
		$(call router_run,tools/write_netlist.tcl,$(ECO2_REPORTS)/start_netlist.log)
$(ECO2_CHANGES): $(ECO2_START_NETLIST) $(ROUTED_DEF) $(ECO2_NETLIST) $(ECO2_REGISTERS) $(PROJECT_ROOT)/eco/spare_eco.py
	python3 $(PROJECT_ROOT)/eco/spare_eco.py --start $(ECO2_START_NETLIST) --start-def $(ROUTED_DEF) \
		--new $(ECO2_NETLIST) --lib $(SLOW_LIBS) --registers $(ECO2_REGISTERS) --top-layer $(ECO2_TOP_LAYER) \
		--out $@ > $(ECO2_REPORTS)/spare_eco.log 2>&1 || { tail -5 $(ECO2_REPORTS)/spare_eco.log; rm -f $@; exit 1; }
	grep -v '^spare_eco:   ' $(ECO2_REPORTS)/spare_eco.log

# Join the spares on release 2.0's routed database
$(ECO2_PATCHED_DEF): $(ECO_ODB) $(ECO2_CHANGES) $(PROJECT_ROOT)/eco/eco2.tcl
	cd $(PROJECT_ROOT) && START_ODB=$(ECO_ODB) ECO_CHANGES=$(ECO2_CHANGES) PATCHED_DEF=$@ \
		CHANGED_NETS=$(ECO2_CHANGED_NETS) TOP_LAYER=$(ECO2_TOP_LAYER) \
		$(call router_run,eco/eco2.tcl,$(ECO2_REPORTS)/eco2.log)
	grep -h '^eco2:' $(ECO2_REPORTS)/eco2.log

# Route the changed nets with every other wire held, and splice them in
$(ECO2_ROUTED_NETS): $(ECO2_PATCHED_DEF) $(PROJECT_ROOT)/eco/eco2_route.tcl
	cd $(PROJECT_ROOT) && PATCHED_DEF=$(ECO2_PATCHED_DEF) CHANGED_NETS=$(ECO2_CHANGED_NETS) ROUTED_CHANGES=$@ \
		TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CELL_LEFS="$(filter-out %sg13g2_tech.lef,$(GDS_LEFS))" \
		MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) TOP_LAYER=$(ECO2_TOP_LAYER) \
		$(call router_run,eco/eco2_route.tcl,$(ECO2_REPORTS)/eco2_route.log)
	grep -h '^eco2_route:\|GRT-9011\|GRT-0018\|DRT-0199\|ANT-000[12]' $(ECO2_REPORTS)/eco2_route.log | tail -8
	@test ! -s $@.drc.rpt || { echo "eco2: the router left violations in $@.drc.rpt"; exit 1; }
	@grep -q 'ANT-0002\] Found 0 net violations' $(ECO2_REPORTS)/eco2_route.log \
		|| { echo "eco2: antenna violations on the new wires, and no diode can be added"; rm -f $@; exit 1; }
$(ECO2_DEF): $(ECO2_ROUTED_NETS) $(PROJECT_ROOT)/eco/def_splice.py
	python3 $(PROJECT_ROOT)/eco/def_splice.py --patched $(ECO2_PATCHED_DEF) --routed $(ECO2_ROUTED_NETS) \
		--changed $(ECO2_CHANGED_NETS) --out $@
$(ECO2_ODB): $(ECO2_DEF) $(PROJECT_ROOT)/eco/eco2_load.tcl
	cd $(PROJECT_ROOT) && LAYOUT_DEF=$(ECO2_DEF) LAYOUT_ODB=$@ TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		CELL_LEFS="$(filter-out %sg13g2_tech.lef,$(GDS_LEFS))" \
		$(call router_run,eco/eco2_load.tcl,$(ECO2_REPORTS)/eco2_load.log)

# GDS with seal ring and fill, as for release 1.0
eco2-gds: $(ECO2_GDS)
$(ECO2_SEAL): $(ECO2_DEF)
	rm -f $@
	size=$$(awk '/^DIEAREA \( 0 0 \)/ { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000 }' $<) && \
	test -n "$$size" || { echo "eco2: no DIEAREA from the origin in $<"; exit 1; } && \
	set -- $$size && echo "eco2: seal ring for a die of $$1 x $$2 um" && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd width=$$1 -rd height=$$2 -rd output=$@ > $(ECO2_REPORTS)/seal_ring.log 2>&1
	test -s $@ || { tail -20 $(ECO2_REPORTS)/seal_ring.log; exit 1; }
$(ECO2_MERGED): $(ECO2_DEF) $(ECO2_SEAL) $(PROJECT_ROOT)/flow/gds_merge.py
	rm -f $@
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/gds_merge.py --def $(ECO2_DEF) --top bivalve_roc \
		--lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(GDS_LEFS) --gds $(GDS_LIBRARIES) --seal $(ECO2_SEAL) --out $@ 2>&1 \
		| grep -v '^Warning: No mapping for purpose' | tee $(ECO2_REPORTS)/gds_merge.log
	test -s $@
$(ECO2_GDS): $(ECO2_MERGED) $(PROJECT_ROOT)/flow/fill.py
	rm -f $@
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/fill.py --gds $< --top bivalve_roc --threads $(FILL_THREADS) \
		--out $@ 2>&1 | tee $(ECO2_REPORTS)/fill.log
	test -s $@

# Picture of the ECO layout
eco2-picture: $(ECO2_PICTURE)
$(ECO2_PICTURE): $(ECO2_DEF) $(PROJECT_ROOT)/flow/picture.tcl
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 \
		openroad -exit -no_splash $(PROJECT_ROOT)/flow/picture.tcl > $(ECO2_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(ECO2_REPORTS)/picture.log; exit 1; }

# Hand-off views of the ECO layout
eco2-handoff: $(ECO2_GDS) $(ECO2_DEF)
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO2_HANDOFF) FINAL_ODB=$(ECO2_ODB) \
		FINAL_DEF=$(ECO2_DEF) HANDOFF_GDS=$(ECO2_GDS)

# The patched RTL's own checks
# The chip bench's every run and the unit benches, on the patched copy
eco2-bench eco2-xcheck: SIM_RTL_LIST := $(ECO2_SRC)/rtl/files.f
eco2-bench: $(ECO2_SRC)/patched.ok
	@mkdir -p $(ECO2_BUILD)/bench
	@failed=0; cd $(PROJECT_ROOT) && \
	bench=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO2_DESIGN)); \
	for plusarg in $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO2_DESIGN)); do \
		log=$(ECO2_BUILD)/bench/$${plusarg#+test=}.log; \
		if $(call simulate,bivalve_roc_tb,$$bench,1,$$log,$$plusarg) && tail -1 $$log | grep -q 'BENCH PASS' \
			&& ! grep -q 'BENCH FAIL' $$log; then \
			echo "eco2-bench: $$plusarg passed"; \
		else \
			echo "eco2-bench: $$plusarg FAILED (see $$log)"; tail -5 $$log; failed=1; \
		fi; \
	done; \
	for bench in $(UNIT_BENCHES); do \
		log=$(ECO2_BUILD)/bench/$$bench.log; \
		if $(call simulate,$$bench,$(ECO2_SRC)/tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "eco2-bench: unit $$bench passed"; \
		else \
			echo "eco2-bench: unit $$bench FAILED (see $$log)"; tail -5 $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

# The busy history run of the chip bench and the settings bench on the
# patched copy as it is
# The copy is not made again here, so that a planted mutant stays in it
# (signoff/bivalve_roc_eco2.toml, faults).
eco2-mutant-tests: SIM_RTL_LIST := $(ECO2_SRC)/rtl/files.f
eco2-mutant-tests:
	@test -f $(ECO2_SRC)/patched.ok || { echo "eco2-mutant-tests: FAILED, no patched copy in $(ECO2_SRC)"; exit 1; }
	@mkdir -p $(ECO2_BUILD)/mutant_tests
	@failed=0; cd $(PROJECT_ROOT) && \
	bench=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO2_DESIGN)); \
	log=$(ECO2_BUILD)/mutant_tests/busy_seen.log; \
	if $(call simulate,bivalve_roc_tb,$$bench,1,$$log,+test=busy_seen) && tail -1 $$log | grep -q 'BENCH PASS'; then \
		echo "eco2-mutant-tests: +test=busy_seen passed"; \
	else \
		echo "eco2-mutant-tests: +test=busy_seen failed: $$(grep -m1 'BENCH FAIL\|rror' $$log)"; failed=1; \
	fi; \
	for bench in config_tb bunch_window_tb; do \
		log=$(ECO2_BUILD)/mutant_tests/$$bench.log; \
		if $(call simulate,$$bench,$(ECO2_SRC)/tests/unit/$$bench.sv,1,$$log) && grep -q ' 0 failed' $$log; then \
			echo "eco2-mutant-tests: $$bench passed"; \
		else \
			echo "eco2-mutant-tests: $$bench failed: $$(grep -m1 'FAIL\|rror' $$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco2-mutant-tests: FAILED"; exit 1; fi

# The sign-off's fault check on the ECO's mutants alone, for the landing checks
eco2-faults: $(ECO2_SRC)/patched.ok
	signoff run $(ECO2_CONFIG) --only faults --out build/signoff/eco2_faults -j $(NUM_CORES)

# Four-state reset check of the patched RTL
eco2-xcheck: $(ECO2_SRC)/patched.ok
	@mkdir -p $(ECO2_BUILD)/xcheck
	@cd $(PROJECT_ROOT) && if $(call simulate,xcheck_tb,$(ECO2_SRC)/tests/xcheck/xcheck_tb.sv,1,$(ECO2_BUILD)/xcheck/chip.log) \
		&& grep -q '^1 passed, 0 failed' $(ECO2_BUILD)/xcheck/chip.log; then \
		echo "eco2-xcheck: no control output unknown after reset on the patched RTL"; \
	else echo "eco2-xcheck: FAILED"; tail -5 $(ECO2_BUILD)/xcheck/chip.log; exit 1; fi

# Equivalence of the ECO's routed netlist with the patched RTL
# The patched RTL's synthesized netlist, which the change list was taken from
# and which the sign-off's equiv check holds the ECO's final netlist to
eco2-equiv: $(ECO2_NETLIST) $(ECO2_SRC)/patched.ok
	@$(MAKE) --no-print-directory equiv-synth EQUIV_DIR=$(ECO2_BUILD)/equiv NETLIST=$(ECO2_NETLIST) \
		EQUIV_DESIGN=$(ECO2_DESIGN) EQUIV_RTL_LIST=$(ECO2_RTL_LIST)

# The ECO's final netlist itself, with the spare flops named as the registers
# they stand for
# The checker ends without an answer on the routed netlists of release 2.0 and
# of the ECO alike, whose clock gates have 1,626 copies (run record
# eco2_busy_seen), so make signoff does not run this target.
.PHONY: eco2-equiv-final
eco2-equiv-final: $(ECO2_ODB) $(ECO2_SRC)/patched.ok
	@$(MAKE) --no-print-directory equiv-placed EQUIV_DIR=$(ECO2_BUILD)/equiv_final EQUIV_PLACED=$(ECO2_ODB) \
		EQUIV_DESIGN=$(ECO2_DESIGN) EQUIV_RTL_LIST=$(ECO2_RTL_LIST) EQUIV_RENAME=$(ECO2_FLOW)/spare_map.txt \
		EQUIV_WALL_S=2400 EQUIV_EXTRA="cloned_gates: allow;clock_gates: as_enables;reset: {rst_n: 0};reset_cycles: 8;unset_registers: chosen_after_reset"

# The project's own sign-off scripts on the ECO layout
eco2-stage-reports: $(ECO2_ODB)
	$(call stage_reports,eco2,$(ECO2_ODB),extracted)
eco2-stage-reports: REPORT_DIR := $(ECO2_CHECKS_DIR)/reports
eco2-scan-shift: $(ECO2_ODB)
	@$(MAKE) --no-print-directory check-scan-shift SCAN_ODB=$(ECO2_ODB) SCAN_BUILD=$(ECO2_CHECKS_DIR)/scan \
		SCAN_OFF_CHAIN="$$(cat $(ECO2_FLOW)/spare_flops.txt)"
eco2-utilization: $(ECO2_DEF)
	python3 checks/utilization.py --def $(ECO2_DEF) --config $(FLOW_CONFIG)
eco2-current-density: $(ECO2_DEF)
	python3 checks/current_density.py --ir $(ECO2_SIGNOFF)/ir --def $(ECO2_DEF) --tech-lef $(TECH_LEF)
eco2-pads: $(ECO2_DEF)
	python3 checks/pads.py --def $(ECO2_DEF) --pads flow/pads.csv --table doc/pads.rst --diagram doc/bonding.svg

# The sign-off command on the ECO layout
eco2-signoff-run:
	@mkdir -p $(ECO2_CHECKS_DIR)
	@{ signoff run $(ECO2_CONFIG) -j $(ECO2_SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(ECO2_CHECKS_DIR)/signoff.rc; } 2>&1 \
		| tee $(ECO2_CHECKS_DIR)/signoff.log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(ECO2_CHECKS_DIR)/signoff.log | tail -1); \
	echo "eco2-signoff-run: exit $$(cat $(ECO2_CHECKS_DIR)/signoff.rc), verdict '$${verdict:-none}'"; \
	test "$$verdict" = "SIGNOFF PASS"

# The release bars on the ECO layout
eco2-release:
	@mkdir -p $(ECO2_CHECKS_DIR)
	@{ signoff run $(ECO2_CONFIG) -j $(NUM_CORES) --release --out build/signoff/release_eco2; \
		echo $$? > $(ECO2_CHECKS_DIR)/release.rc; } 2>&1 | tee $(ECO2_CHECKS_DIR)/release.log
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(ECO2_CHECKS_DIR)/release.log | tail -1); \
	echo "eco2-release: exit $$(cat $(ECO2_CHECKS_DIR)/release.rc), verdict '$${verdict:-none}'"; \
	test "$$verdict" = "SIGNOFF PASS"

# The masks that the ECO changed, against release 2.0's GDS
# Only the routing layers up to the ECO's top layer, their vias and their
# fill may change.
ECO2_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
eco2-masks: $(ECO2_GDS) $(FINAL_GDS)
	@mkdir -p $(ECO2_CHECKS_DIR)
	$(PYTHON_EXE) eco/mask_diff.py --before $(FINAL_GDS) --after $(ECO2_GDS) --top bivalve_roc \
		--threads $(NUM_CORES) --out $(ECO2_CHECKS_DIR)/masks.txt --may-change $(ECO2_MASKS)

# The patches and the busy history cases, for the landing checks
eco2-cases: $(ECO2_SRC)/patched.ok
	@$(MAKE) --no-print-directory eco2-mutant-tests

# Slack of the paths into the new flops and the read bits, for the record
.PHONY: eco2-paths
eco2-paths: $(ECO2_ODB) $(PROJECT_ROOT)/eco/eco2_paths.tcl
	@mkdir -p $(ECO2_CHECKS_DIR)/reports
	@cd $(PROJECT_ROOT) && for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
		LAYOUT_ODB=$(ECO2_ODB) LIBS="$$libs" SDC=$(FUNC_SDC) CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
			PARASITICS=extracted SPARE_MAP=$(ECO2_FLOW)/spare_map.txt \
			PATHS_REPORT=$(ECO2_CHECKS_DIR)/reports/eco2_paths_$$corner.txt \
			$(ROUTER_RUN) eco/eco2_paths.tcl > $(ECO2_CHECKS_DIR)/reports/eco2_paths_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2_CHECKS_DIR)/reports/eco2_paths_$$corner.log; exit 1; }; \
		grep -h 'eco2_paths:' $(ECO2_CHECKS_DIR)/reports/eco2_paths_$$corner.log; \
	done

# Picture of the change: the routed wires of the changed nets over the cells
# of the core's east half, where the spare groups in use stand
ECO2_WIRES_PICTURE := $(PROJECT_ROOT)/doc/eco2_wires.png
.PHONY: eco2-wires-picture
eco2-wires-picture: $(ECO2_ROUTED_NETS) $(PROJECT_ROOT)/eco/eco2_picture.tcl
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_ROUTED_NETS) PICTURE=$(ECO2_WIRES_PICTURE) \
		PICTURE_WIDTH=900 PICTURE_AREA="1650 1000 2750 1800" \
		openroad -exit -no_splash $(PROJECT_ROOT)/eco/eco2_picture.tcl > $(ECO2_REPORTS)/wires_picture.log 2>&1 \
		|| { tail -20 $(ECO2_REPORTS)/wires_picture.log; exit 1; }
	grep 'eco2_picture:' $(ECO2_REPORTS)/wires_picture.log
