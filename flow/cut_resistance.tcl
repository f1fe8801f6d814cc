# Cut resistances from the technology LEF

# Set each cut layer's resistance in the layout database
# The database carries the via resistances of the flow's wire estimates (a
# tenth of the technology's), which makes extracted setup slack look better
# than the sign-off sees it.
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
            error "cut_resistance: cut layer $layer of $tech_lef is not in the layout"
        }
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
    error "cut_resistance: only $cuts cut layers with a resistance in $tech_lef"
}
puts "cut_resistance: $cuts cut layers at the technology's resistance"
