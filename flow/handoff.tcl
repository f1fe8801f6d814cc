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

# Cut resistances from the technology LEF
# The layout database carries the via resistances that the flow's wire
# estimates use (a tenth of the technology's), so the extraction would see
# them too. Each cut layer gets its RESISTANCE from the technology LEF again
# before the wires are extracted.
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set lef_file [open $tech_lef]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $lef_file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set db_layer [[ord::get_db_tech] findLayer $layer]
        if {$db_layer eq "NULL" || $db_layer eq ""} {
            error "handoff: cut layer $layer of $tech_lef is not in the layout"
        }
        puts "handoff: cut layer $layer [$db_layer getResistance] -> $ohms ohm"
        $db_layer setResistance $ohms
        incr cuts
        set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $lef_file
if {$cuts < 7} {
    error "handoff: only $cuts cut layers with a resistance in $tech_lef"
}

# Extract the routed wires in the slow session, then scale them per corner
# The kit's extraction rules are nominal only, so the typical SPEF is the
# extraction itself, and the slow and fast SPEF take its capacitance times
# 1.12 and 0.88, as the sign-off's timing does. Each session then reads its
# own corner's SPEF. The extraction engine is the one that matches the
# sign-off's coupling (see the integration notes, Hand-off views).
set spef_typ [file join $out_dir ${design}_typ.spef]
if {$corner eq "slow"} {
    source $::env(EXTRACTION_TCL)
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
