# Hand-off views of one corner

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set design bivalve_roc

# Read the corner and the final layout
foreach lib $::env(LIBS) {
    read_liberty $lib
    puts "handoff: corner $corner reads $lib"
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires in the slow session, then scale them per corner
# The kit's extraction rules are nominal only, so the typical SPEF is the
# extraction itself, and the slow and fast SPEF take its capacitance times
# 1.12 and 0.88, as the sign-off's timing does. Each session then reads its
# own corner's SPEF.
set spef_typ [file join $out_dir ${design}_typ.spef]
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_typ
    puts "handoff: wrote $spef_typ"
    foreach {scaled factor} {slow 1.12 fast 0.88} {
        puts [exec python3 flow/spef_scale.py --in $spef_typ \
                  --out [file join $out_dir ${design}_$scaled.spef] --factor $factor]
    }
}
set spef_file [file join $out_dir ${design}_$corner.spef]
if {![file exists $spef_file]} {
    error "handoff: $spef_file is missing; write the slow corner first"
}
read_spef $spef_file
puts "handoff: corner $corner parasitics $spef_file"

# Write the timing model of this corner
# Each corner gets a session of its own, so that no view takes another
# corner's delays.
set liberty_file [file join $out_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty_file
puts "handoff: wrote $liberty_file"

# Write the abstract and the netlists once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir $design.lef]
    write_verilog [file join $out_dir $design.v]
    write_verilog -include_pwr_gnd [file join $out_dir ${design}_power.v]
    puts "handoff: wrote the LEF abstract and the netlists"
}
