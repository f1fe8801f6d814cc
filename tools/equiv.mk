# Equivalence of the netlists to the RTL

ifndef ORFS_RESULTS
$(error tools/equiv.mk needs flow/flow.mk included first)
endif

EQUIV_DIR      ?= $(PROJECT_ROOT)/build/equiv
EQUIV_TOP      := bivalve_roc
EQUIV_THREADS  := 4
EQUIV_WALL_S   := 300
EQUIV_DESIGN   := $(PROJECT_ROOT)/design.json
EQUIV_RTL_LIST := $(PROJECT_ROOT)/rtl/files.f
EQUIV_RTL      := $(addprefix $(PROJECT_ROOT)/,$(shell cat $(EQUIV_RTL_LIST)))
EQUIV_PLACED   := $(ORFS_RESULTS)/3_place.odb
EQUIV_CASE     := $(PROJECT_ROOT)/tests/cases/netlist_bad_gate.tcl
EQUIV_EXTRA    ?=
EQUIV_RENAME   ?=

# The checker refuses a path through a symbolic link, and inputs in the folder
# that it runs in, so it runs in the resolved folder with its inputs below.
EQUIV_RUN = cd "$$(readlink -f $(EQUIV_DIR))" || exit 1
EQUIV_LOG_PREFIX := s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //

# Take the slow corner's libraries, with the pads read as logic
IO_LIB := $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
ifeq ($(IO_LIB),)
$(error tools/equiv.mk: no I/O library in SLOW_LIBS)
endif
EQUIV_LIBS := $(patsubst $(IO_LIB),lib/io_pads.lib,$(SLOW_LIBS))

.PHONY: equiv equiv-synth equiv-placed equiv-case
.SECONDARY: $(addprefix $(EQUIV_DIR)/,synth.yaml placed.yaml bad_gate.yaml)

equiv: equiv-synth equiv-placed equiv-case
equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-placed: $(EQUIV_DIR)/placed.pass
equiv-case: $(EQUIV_DIR)/bad_gate.caught

# Write the reference from the RTL list
$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL_LIST) $(EQUIV_RTL)
	mkdir -p $(@D)
	rm -f $@
	@echo "equiv: writing the reference from $(EQUIV_RTL_LIST)"
	cd $(PROJECT_ROOT) && $(SYNTH_TOOL) ref --top $(EQUIV_TOP) --threads $(EQUIV_THREADS) \
		$(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/ref_findings.txt -o $@ \
		$(shell cat $(EQUIV_RTL_LIST)) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Copy the I/O library without its pad marks
# The checker takes a pad for a box, compared at its pins, and would then free
# the core side of scan_en from the constant at the port. Without the marks each
# pad is read by its function, as a buffer between pad and core.
$(EQUIV_DIR)/lib/io_pads.lib: $(IO_LIB)
	mkdir -p $(@D)
	sed -E '/^[[:space:]]*(pad_cell|is_pad)[[:space:]]*:[[:space:]]*true[[:space:]]*;/d' $< > $@
	grep -q 'cell (sg13g2_IOPadIn)' $@

# Copy the synthesized netlist
$(EQUIV_DIR)/in/synth.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Write the placed netlist, and its proof copy with the open scan data pins tied
$(EQUIV_DIR)/in/placed.v: $(EQUIV_PLACED) $(TOOLS_DIR)/write_netlist.tcl
	mkdir -p $(@D) $(EQUIV_DIR)/netlist
	rm -f $@
	PLACED_ODB=$(EQUIV_PLACED) NETLIST=$(EQUIV_DIR)/netlist/$(EQUIV_TOP)_placed.v PROOF_NETLIST=$@ RENAME_MAP=$(EQUIV_RENAME) \
		$(ROUTER_EXE) -exit -threads $(EQUIV_THREADS) $(TOOLS_DIR)/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	grep 'write_netlist:' $(EQUIV_DIR)/write_netlist.log

# Make the synthesized netlist wrong in one gate
$(EQUIV_DIR)/in/bad_gate.v: $(EQUIV_DIR)/in/synth.v $(EQUIV_CASE)
	tclsh $(EQUIV_CASE) $< $@ | tee $(EQUIV_DIR)/bad_gate.changed

# Write the job files
# Scan shift is held off in every proof. The placed netlist also holds
# test_mode low, because its scan output muxes select the chain ends where the
# RTL's select a constant.
EQUIV_CONSTANTS := scan_en 0
$(EQUIV_DIR)/placed.yaml: EQUIV_CONSTANTS := scan_en 0 test_mode 0
$(EQUIV_DIR)/%.yaml: $(TOOLS_DIR)/equiv_job.tcl $(EQUIV_DESIGN) $(TOOLS_DIR)/equiv.mk
	mkdir -p $(@D)
	tclsh $(TOOLS_DIR)/equiv_job.tcl -design $(EQUIV_DESIGN) -candidate in/$*.v -name $* \
		-threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) -constants "$(EQUIV_CONSTANTS)" -extra "$(EQUIV_EXTRA)" \
		$(EQUIV_LIBS) > $@.part
	mv $@.part $@

# Prove a netlist, which passes on exit 0 alone
$(EQUIV_DIR)/%.pass: $(EQUIV_DIR)/%.yaml $(EQUIV_DIR)/in/%.v $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/lib/io_pads.lib
	@rm -f $@
	@echo "equiv: proving the $* netlist against the RTL"
	@$(EQUIV_RUN); start=$$(date +%s); \
	$(EQUIV_TOOL) --config $*.yaml > $*.out 2>&1; status=$$?; \
	echo "equiv: $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h 'Verdict' $*.out | sed '$(EQUIV_LOG_PREFIX)'; \
	if [ $$status -ne 0 ]; then grep -h 'diagnosis' $*.out | head -8; exit 1; fi; \
	grep -q 'Verdict: EQUIVALENT (exit 0)' $*.out
	@touch $@

# Prove the wrong netlist, which must end not equivalent (exit 1), or
# without an answer (exit 2) with the changed gate named as the suspect
# Behind the clock gates the checker finds no trace to some changed gates
# within its budget, but it still names the gate.
$(EQUIV_DIR)/bad_gate.caught: $(EQUIV_DIR)/bad_gate.yaml $(EQUIV_DIR)/in/bad_gate.v $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/lib/io_pads.lib
	@rm -f $@
	@echo "equiv: proving the netlist with one gate changed, which must fail"
	@$(EQUIV_RUN); start=$$(date +%s); \
	$(EQUIV_TOOL) --config bad_gate.yaml > bad_gate.out 2>&1; status=$$?; \
	echo "equiv: bad_gate: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h 'Found difference\|suspect\|Verdict' bad_gate.out | head -4 | sed '$(EQUIV_LOG_PREFIX)'; \
	changed=$$(awk '{ print $$2 }' bad_gate.changed); \
	if [ $$status -eq 2 ] && grep -q "suspect: $$changed " bad_gate.out; then \
		echo "equiv: bad_gate: no answer, and the changed gate $$changed is named as the suspect"; \
	elif [ $$status -ne 1 ]; then echo "equiv: bad_gate was not found not equivalent"; exit 1; fi
	@touch $@

# Equivalence of the gated design with the ungated RTL it came from
# The reference is the RTL of commit 4398770 (release 1.1's function, before
# the clock gates of release 2.0), taken from the repository's history and
# brought to today's function by a patch without clock gates. Each
# gated register must hold exactly the value that the ungated one held, in
# every cycle, so a lost update ends not equivalent. The reference's link
# FIFO words and bunch window queue are declared packed, as commit 550acbf
# declared them, so that their flops carry the same names on both sides.
GATING_REFERENCE := 4398770
GATING_DIR       := $(PROJECT_ROOT)/build/equiv_gating
GATING_REF_RTL   := build/equiv_gating/reference
GATING_FUNCTION  := tests/cases/gating_reference_function.patch
.PHONY: equiv-gating
equiv-gating: $(NETLIST)
	rm -rf $(GATING_DIR)/reference
	mkdir -p $(GATING_DIR)/reference
	cd $(PROJECT_ROOT) && git cat-file -e $(GATING_REFERENCE)^{commit} \
		|| { echo "equiv-gating: FAIL, commit $(GATING_REFERENCE) is not in this repository's history"; exit 1; }
	cd $(PROJECT_ROOT) && git archive $(GATING_REFERENCE) rtl | tar -x -C $(GATING_DIR)/reference
	patch -d $(GATING_DIR)/reference -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(PROJECT_ROOT)/$(GATING_FUNCTION) > $(GATING_DIR)/function_patch.log 2>&1 \
		|| { cat $(GATING_DIR)/function_patch.log; \
		echo "equiv-gating: FAIL, $(GATING_FUNCTION) does not apply to the RTL of $(GATING_REFERENCE)"; exit 1; }
	sed -i 's/^  logic \[WIDTH-1:0\] storage \[DEPTH\];/  logic [DEPTH-1:0][WIDTH-1:0] storage;/' \
		$(GATING_DIR)/reference/rtl/link_fifo.sv
	sed -i 's/^  item_t  *queue_item  *\[QUEUE_DEPTH\];/  item_t [QUEUE_DEPTH-1:0] queue_item;/; s/^  logic \[2:0\]  *queue_class \[QUEUE_DEPTH\];/  logic [QUEUE_DEPTH-1:0][2:0] queue_class;/' \
		$(GATING_DIR)/reference/rtl/bunch_window.sv
	grep -q 'logic \[DEPTH-1:0\]\[WIDTH-1:0\] storage;' $(GATING_DIR)/reference/rtl/link_fifo.sv \
		&& grep -q 'item_t \[QUEUE_DEPTH-1:0\] queue_item;' $(GATING_DIR)/reference/rtl/bunch_window.sv \
		&& grep -q 'logic \[QUEUE_DEPTH-1:0\]\[2:0\] queue_class;' $(GATING_DIR)/reference/rtl/bunch_window.sv \
		|| { echo "equiv-gating: FAIL, the reference's arrays were not packed"; exit 1; }
	sed 's|^|$(GATING_REF_RTL)/|' $(GATING_DIR)/reference/rtl/files.f > $(GATING_DIR)/reference/files.f
	@$(MAKE) --no-print-directory equiv-synth EQUIV_DIR=$(GATING_DIR) EQUIV_RTL_LIST=$(GATING_DIR)/reference/files.f
