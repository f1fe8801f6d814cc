# Hand-off views of the final layout

# To hand off a layout built in another folder, pass FINAL_ODB, FINAL_DEF and
# HANDOFF_GDS. Passing FINAL_GDS instead would make the GDS rule rebuild that file.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
FINAL_ODB   ?= $(ORFS_RESULTS)/5_route.odb
FINAL_GDS   ?= $(FLOW_BUILD)/results/final.gds
FINAL_DEF   ?= $(ROUTED_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/handoff.ok $(FINAL_DEF)
	@$(MAKE) --no-print-directory check-handoff

# Write each corner's views in a session of its own, slow first, since it
# extracts the SPEF and scales it for the other corners
# Each mode's SDC is handed off as a copy in which the tree flag's branches
# are resolved as the sign-off reads them, because a timer at integration
# does not set the flag and would leave every clock ideal.
$(HANDOFF_DIR)/handoff.ok: $(FINAL_ODB) $(HANDOFF_GDS) $(FUNC_SDC) $(SHIFT_SDC) $(PROJECT_ROOT)/flow/handoff.tcl \
		$(PROJECT_ROOT)/flow/spef_scale.py $(PROJECT_ROOT)/flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)
	rm -f $@ $(HANDOFF_DIR)/bivalve_roc*.spef
	cd $(PROJECT_ROOT) && export LAYOUT_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) SDC=$(FUNC_SDC) \
		PLATFORM_DIR=$(PLATFORM_DIR) && \
	CORNER=slow LIBS="$(SLOW_LIBS)" $(call router_run,flow/handoff.tcl,$(HANDOFF_DIR)/slow.log) && \
	CORNER=typ LIBS="$(TYP_LIBS)" $(call router_run,flow/handoff.tcl,$(HANDOFF_DIR)/typ.log) && \
	CORNER=fast LIBS="$(FAST_LIBS)" $(call router_run,flow/handoff.tcl,$(HANDOFF_DIR)/fast.log)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/bivalve_roc.gds
	tclsh $(PROJECT_ROOT)/flow/handoff_sdc.tcl $(FUNC_SDC) $(HANDOFF_DIR)/bivalve_roc_func.sdc
	tclsh $(PROJECT_ROOT)/flow/handoff_sdc.tcl $(SHIFT_SDC) $(HANDOFF_DIR)/bivalve_roc_shift.sdc
	cd $(HANDOFF_DIR) && ls -l bivalve_roc* && sha256sum bivalve_roc* > SHA256SUMS
	touch $@
