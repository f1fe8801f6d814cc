# Bivalve-ROC release 2.1 sign-off configuration: ECO 2 on release 2.0

include = "signoff/bivalve_roc.limits.toml"
design = "build/eco2/design.json"
patience = 3

# The synthesized netlist is the patched RTL's, which the change list comes from
[files]
synth = "build/eco2/synth/bivalve_roc.v"
def = "build/eco2/flow/routed.def"
gds = "build/eco2/flow/final.gds"

# The ECO starts from release 2.0's routed layout, which make rebuilds from
# the frozen sources. It is a metal-only change: every cell keeps its master
# and place, and Metal5, the top metals and their vias carry the grid and stay
# as they are. The six spare flops that the ECO joins to the core clock are
# the clock tree's new sinks.
[frozen]
start = "build/flow/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
except = ["spare_*_11"]
reason = "the busy_seen flops are spare flops that the ECO joins to leaves of the core clock tree (clock tree); no other cell changes"

# The change's own bounds (ECO 2, section What stays frozen): no cell added,
# removed, resized or moved, and at most 100 nets routed again, against 81
# nets that the change list touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad cells are timed from the kit's I/O Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# pad ring cells without Liberty views of their own; the I/O LEF gives every
# pad cell's abstract
[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# The board's 8 pF lies above the output pads' own Liberty limit (2.6 pF at
# slow), while their tables reach 30 pF; see the specification, board interface.
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_frame/pad", "g_out_pad*.u_pad/pad", "u_pad_busy/pad", "u_pad_ring_out/pad"]
reason = "8 pF board load on the output pads, above their Liberty capacitance limit"

# Release 2.0's power goal holds for the ECO: on the workload at the typical corner, at most 68.0 mW
# (specification, Power)
[[goal]]
figure = "power_mw"
max = 68.0

[decks]
extra_rules = false

[power]
workload = "test=workload"

# Scan chains are stitched in the layout after the first placement. The scan
# output muxes are in the RTL with their scan inputs low, so out_data[5:0]
# compares with the RTL while test_mode is low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains and lockup latches are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Crossings and asynchronous inputs, as the specification's sections Clocks
# and domains and Resets list them
[[crossing]]
scheme = "synchroniser"
from = ["orbit"]
reason = "orbit marker from the board, asynchronous to clk, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted at once and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_config_regs.link_enable", "u_core.u_core_reset.stage_2"]
modes = ["func"]
reason = "a link's reset is the core reset and its enable bit, released through the link domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_link_rx.u_fifo.write_gray", "u_core.g_link[*].u_link_rx.u_fifo.read_gray", "u_core.g_link[*].u_link_rx.relock_toggle", "u_core.g_link[*].u_link_rx.u_monitor.toggle", "u_core.u_config_ring.frame_toggle"]
reason = "Gray FIFO pointers and toggle handshakes, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_link[*].u_link_rx.u_fifo.storage"]
reason = "link FIFO words, read in the core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_ring.frame"]
reason = "ring frame, held from one load to the next and taken by the core behind the synchronized frame toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_config_regs.result"]
to = ["u_core.u_config_ring.shift"]
reason = "read result, held in the core from its execution to the next ring load, a whole ring transaction later (specification, Configuration ring and registers; bench test [R17])"

# Mutants of the busy history lines (ECO 2, section Checks). The chip
# bench's busy history run or the settings bench must catch every one. The
# clear one cycle early is seen by the settings bench alone.

[[fault]]
patch = "tests/cases/eco2_fault_bit_order.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_bit_position.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_busy_pin.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_clear_any_control.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_clear_early.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_clear_ignored.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_clear_priority.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_cleared_by_disable.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_hold_lost.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_next_link.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_read_enabled.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco2_fault_reset_value.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"

# A mutant of release 2.0's lines that survived the mutant check on this
# configuration's draw (bunch window, access_table without its reset); the
# bunch window's unit bench now catches it.

[[fault]]
patch = "tests/cases/eco2_fault_bunch_window_access_reset.patch"
command = "make --no-print-directory eco2-mutant-tests"
says = "eco2-mutant-tests: FAILED"
