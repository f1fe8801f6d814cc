# Chip GDS: routed layout, seal ring and fill

GDS_DIR      := $(FLOW_BUILD)/results
FINAL_GDS    := $(GDS_DIR)/final.gds
MERGED_GDS   := $(GDS_DIR)/merged.gds
SEAL_GDS     := $(GDS_DIR)/seal_ring.gds
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_THREADS ?= 4

GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_LIBRARIES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

.PHONY: gds
gds: $(FINAL_GDS)

# Seal ring of the die's size, from the kit's generator
$(SEAL_GDS): $(ROUTED_DEF)
	mkdir -p $(@D) $(REPORT_DIR)
	rm -f $@
	size=$$(awk '/^DIEAREA \( 0 0 \)/ { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000 }' $<) && \
	test -n "$$size" || { echo "gds: no DIEAREA from the origin in $<"; exit 1; } && \
	set -- $$size && echo "gds: seal ring for a die of $$1 x $$2 um" && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd width=$$1 -rd height=$$2 -rd output=$@ > $(REPORT_DIR)/seal_ring.log 2>&1
	test -s $@ || { tail -20 $(REPORT_DIR)/seal_ring.log; exit 1; }

# Routed layout with the kit's cells, pads and SRAMs, and the seal ring
$(MERGED_GDS): $(ROUTED_DEF) $(SEAL_GDS) $(PROJECT_ROOT)/flow/gds_merge.py
	rm -f $@
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/gds_merge.py --def $(ROUTED_DEF) --top bivalve_roc \
		--lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(GDS_LEFS) --gds $(GDS_LIBRARIES) --seal $(SEAL_GDS) --out $@ 2>&1 \
		| grep -v '^Warning: No mapping for purpose' | tee $(REPORT_DIR)/gds_merge.log
	test -s $@

# Fill on every layer to the density rules
$(FINAL_GDS): $(MERGED_GDS) $(PROJECT_ROOT)/flow/fill.py
	rm -f $@
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/fill.py --gds $< --top bivalve_roc --threads $(FILL_THREADS) \
		--out $@ 2>&1 | tee $(REPORT_DIR)/fill.log
	test -s $@

# Faults that the GDS scripts must stop on, from tests/cases
.PHONY: check-gds-cases
check-gds-cases:
	@mkdir -p $(REPORT_DIR)/cases
	@cd $(PROJECT_ROOT) && failed=0 && \
	log=$(REPORT_DIR)/cases/gds_unknown_cell.log; \
	if $(PYTHON_EXE) flow/gds_merge.py --def tests/cases/gds_unknown_cell.def --top bivalve_roc \
		--lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) \
		--gds $(GDS_LIBRARIES) --out $(REPORT_DIR)/cases/gds_unknown_cell.gds > $$log 2>&1; then \
		echo "check-gds-cases: gds_unknown_cell.def merged, which it should not"; failed=1; \
	elif grep -q 'FAIL no layout for 1 cells: bivalve_spare_cell' $$log; then \
		echo "check-gds-cases: gds_unknown_cell.def failed as expected: $$(grep -m1 FAIL $$log)"; \
	else \
		echo "check-gds-cases: gds_unknown_cell.def failed without the missing cell"; tail -5 $$log; failed=1; \
	fi; \
	log=$(REPORT_DIR)/cases/gds_no_seal.log; \
	if ! $(PYTHON_EXE) flow/gds_merge.py --def tests/cases/gds_no_seal.def --top bivalve_roc \
		--lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) \
		--gds $(GDS_LIBRARIES) --out $(REPORT_DIR)/cases/gds_no_seal.gds > $$log 2>&1; then \
		echo "check-gds-cases: gds_no_seal.def did not merge"; tail -5 $$log; failed=1; \
	elif $(PYTHON_EXE) flow/fill.py --gds $(REPORT_DIR)/cases/gds_no_seal.gds --top bivalve_roc --threads 1 \
		--out $(REPORT_DIR)/cases/gds_no_seal_filled.gds >> $$log 2>&1; then \
		echo "check-gds-cases: gds_no_seal.def was filled without a seal ring"; failed=1; \
	elif grep -q 'FAIL no seal ring' $$log; then \
		echo "check-gds-cases: gds_no_seal.def failed as expected: $$(grep -m1 FAIL $$log)"; \
	else \
		echo "check-gds-cases: gds_no_seal.def failed without the missing seal ring"; tail -5 $$log; failed=1; \
	fi; \
	test $$failed -eq 0
