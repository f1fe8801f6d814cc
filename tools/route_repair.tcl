# Repair on the extracted routes

# Read both modes with the tree's latencies
source [file join [file dirname [info script]] .. flow modes.tcl]

# Repair setup and hold on extracted wires, routing each round again
# Sign-off extracts at its own RC corners, about 11% from the nominal rules
# used here, so the repair keeps 0.2 ns in hand at setup and 0.1 ns at hold.
# Slew and capacitance are repaired before routing, with margins, because
# this command's buffering stops with an internal error (LPN-0009), on the
# output pads at the board load and also on the core's top row.
# The extraction takes the technology's cut resistances and the engine that
# matches the sign-off's coupling, as the stage reports and the timing ECO do.
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
source $::env(EXTRACTION_TCL)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 0.2 -hold_margin 0.1 -skip_design -extract_args [list -ext_model_file $rules]

# Report each mode and corner on the extracted routes
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
read_spef $spef
report_scene_slacks "detailed route"
