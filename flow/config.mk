# Bivalve-ROC flow settings

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME = bivalve_roc
export DESIGN_NICKNAME = bivalve_roc
export PLATFORM = ihp-sg13g2
export OPENROAD_EXE = $(ROUTER_EXE)

# Synthesis is done by the project's own step
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/bivalve_roc.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Corners and SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
    RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Floorplan: die and core from the cell area
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export CORE_UTILIZATION_TARGET = 52
export SCAN_FLOP_GROWTH_UM2 = 15
export REPAIR_GROWTH = 0.15

# Outline frozen at RTL freeze
# The routed cell area of the first full pass (1.074 mm2) and the macros
# (1.874 mm2) fill 52% of a 2381 um square; the next side on the 30.24 um
# site and row grid is 2388.96 um, so the die is 3114.72 um.
export CORE_SIDE_UM ?= 2388.96
export PAD_RING_DEPTH_UM = 360
export PADS_ON_LONGEST_SIDE = 28

# Pad ring
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pad_ring.tcl
export PAD_LIST = $(PROJECT_ROOT)/flow/pads.csv
export DONT_BUFFER_PORTS = 1

# Scan flops, after the floorplan and before the grid
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_HALO_UM = 10
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export FLOORPLAN_STRIP_UM = 120
export FLOORPLAN_CHANNEL_UM = 130
export FLOORPLAN_PASSAGE_UM = 50
export FLOORPLAN_BACK_GAP_UM = 7.56
export FLOORPLAN_PORT_STRIP_UM = 150
export FLOORPLAN_PIN_STRIP_UM = 30
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Scan chains, stitched by location after a first placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_COLUMN_UM = 40

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Lane cells by their pads, and reset and scan enable trees, on the final global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_hooks.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# Spare cells, 11 and three tie cells a group on an 8 by 8 grid less the
# points on macros (35 groups, 490 cells), about 1% of the placed cells
export SPARE_GRID = 8

# Clock tree
# The constraints are read again before the tree, without the placement-only
# clock, and after it with the tree's latencies, where both modes are
# repaired by the project's own hook.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_clocks.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_ROOT ?= east_column
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_STEP_UM = 550

# Bound the tree's skew well under the 0.6 ns target
# Routing and the later repairs widened the spread by about 0.15 ns, and the
# tree builder spends any skew that it is allowed on timing.
export CLOCK_SKEW_BOUND_NS = 0.25
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1

# Clock gates copied to four registers each, clock nets on wide rules
# The tree builder put a tree of up to five levels behind each gate, so the
# gated registers came last and the whole tree later (3.876 ns of insertion
# and 0.716 ns of skew with OCV at slow on the first gated layout). A gate
# copy drives four registers with about the delay of a leaf buffer driving
# eight, so that gated and free registers need little padding to balance.
# Wide, spaced clock nets shortened the routed tree by about 0.06 ns.
export CLOCK_GATE_LOADS = 4
export CLOCK_NDR = full

# Bound the span of a leaf cluster and the tree's own skew tighter
# With copies of four and a bound of 0.3 ns, the same settings gave 3.160 ns
# of insertion and 0.599 ns of skew with OCV on one placement and 3.696 ns
# and 0.655 ns on the next, which differed only in register names. Clusters
# of at most 150 um and a bound of 0.25 ns gave 3.291 ns and 0.562 ns there,
# the best of eight trees tried on it (run record power_recovery).
export CLOCK_CLUSTER_DIAMETER_UM = 150

# Build the tree of strong cells, balanced without regard to data paths
# On the placement of release 3.0's RTL the tree builder padded the SRAM pin
# registers of two link buffers with stacked buf_2 and buf_1 stages, which
# routing slowed by a further 0.12 ns: 0.465 ns of skew and 0.660 ns with OCV
# at slow. Trees of x4 to x16 buffers and inverters gave 0.435 and 0.610 ns,
# and the same cells in a tree balanced for skew alone 0.417 and 0.577 ns,
# with 3.486 ns of insertion (run record release_3_0, section Clock tree).
export CLOCK_TREE_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Repair margins on slew and capacitance
# Sign-off extracts its slow corner at 1.12 times the nominal capacitance of
# the flow's rules. Without a margin, two long nets came out 11% over the
# 300 fF limit after routing, and their slow edges cost a merge-tree path
# 0.25 ns (run s3_first_signoff).
export CAP_MARGIN = 30
export SLEW_MARGIN = 30

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global route, with both modes read for the repair that follows it
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_repair.tcl

# Detailed route, then repair on the extracted routes in both modes
export POST_DETAIL_ROUTE_TCL = $(ROUTE_REPAIR_TCL)

# Fill cells without decap
# The kit's decap cells break its Metal1 rule M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
