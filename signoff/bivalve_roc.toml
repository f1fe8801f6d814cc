# Bivalve-ROC sign-off configuration (flat chip)

include = "signoff/bivalve_roc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bivalve_roc.v"
def = "build/flow/routed.def"
gds = "build/flow/results/final.gds"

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

# Release 2.0's power on the workload at the typical corner, at most 68.0 mW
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

# Mutants of the busy hysteresis lines (specification, Link buffers and busy).
# The hysteresis cases or the settings benches must catch every one. The mutant
# that turns the release mark's "below" into "not above" is left out: at equal
# values both give 0, so no input tells them apart.

[[fault]]
patch = "tests/cases/hysteresis_fault_address.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_clamp.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_compare.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_difference.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_gate.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_other_link.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_read.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_release_only.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_reset.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_swapped.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_threshold_only.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

[[fault]]
patch = "tests/cases/hysteresis_fault_write.patch"
command = "make --no-print-directory hysteresis-tests"
says = "hysteresis-tests: FAILED"

# Mutants of the busy history lines (specification, Busy history). The chip
# bench's busy history cases or the settings bench must catch every one. The
# clear one cycle early is seen by the settings bench alone.

[[fault]]
patch = "tests/cases/busy_seen_fault_bit_order.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_bit_position.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_busy_pin.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_clear_any_control.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_clear_early.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_clear_ignored.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_clear_priority.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_cleared_by_disable.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_hold_lost.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_next_link.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_read_enabled.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

[[fault]]
patch = "tests/cases/busy_seen_fault_reset_value.patch"
command = "make --no-print-directory busy-seen-tests"
says = "busy-seen-tests: FAILED"

# Mutants of the clock gate enables of release 2.0 (specification, Power,
# section Gated register groups). Each drops a term of an enable or narrows
# it, so that a register of a gated group keeps a stale value, and the unit
# benches must catch every one. Terms that only open a gate more often, where
# the register's own logic or a cleared valid bit hides the extra load, are
# left out because no input tells them apart.

[[fault]]
patch = "tests/cases/gating_fault_bunch_window_address_marker.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_bunch_window_queue_pop.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_bunch_window_queue_write.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_bunch_window_write_data_stall.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_coinc_window_newest_marker.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_coinc_window_out_release.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_coinc_window_out_skid.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_coinc_window_skid_flow.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_config_ring_frame_alternate.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_address_read.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_address_write.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_bound_claim.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_bound_marker.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_head_free.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_head_incoming.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_head_queue.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_queue_index.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_queue_pop.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_read_pointer_disable.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_read_pointer_read.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_stored_disable.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_stored_read.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_stored_store.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_write_pointer_disable.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_buffer_write_pointer_store.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_fifo_full.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_fifo_lock.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_link_rx_predecessor_marker.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_merge_node_last_first.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_merge_node_last_free.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_merge_node_skid_side.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_merge_node_skid_take.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_merge_tree_taken_first.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_fifo_head_data_pop.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_fifo_head_move.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_fifo_head_push.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_fifo_tail_push.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_fifo_write_data_burst.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_port_low_event.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

[[fault]]
patch = "tests/cases/gating_fault_out_port_low_orbit.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

# Survivor of the mutant check of release 2.0 (bit 0 of node n0's last taken
# link stuck at 1). It shows only when link 1 returns at the time of link 0's
# last take, which the merge tree bench now does at each level-1 node.

[[fault]]
patch = "tests/cases/mutant_fault_merge_tree_candidate_link.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

# A mutant that survived the mutant check on release 2.1's draw: the bunch
# window's access_table flop without its reset, which can end a table access
# that nobody started once after reset. The bunch window's unit bench now
# watches table_done from reset on.

[[fault]]
patch = "tests/cases/mutant_fault_bunch_window_access_reset.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"

# A control mutant that survived the mutant check on release 3.0's draw: the
# link buffer's bound and join mark set in every cycle but that of a failed
# confirmation. The chip bench sees no difference in its joins; the link
# buffer's unit bench checks the bound it shows in every cycle.

[[fault]]
patch = "tests/cases/mutant_fault_link_buffer_confirm_late.patch"
command = "make --no-print-directory gating-tests"
says = "gating-tests: FAILED"
