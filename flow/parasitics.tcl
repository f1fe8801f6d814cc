# Wires of a saved stage

# Estimate or extract the wires
# A saved stage keeps no global routes, so they are made again on the
# flow's tracks and layer settings before the estimate.
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        source $::env(PLATFORM_DIR)/make_tracks.tcl
        source [file join [file dirname [info script]] route_layers.tcl]
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        source [file join [file dirname [info script]] cut_resistance.tcl]
        source $::env(EXTRACTION_TCL)
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef_file

        # Scale the nominal wires to the session's corner
        # The sign-off takes the slow corner at 1.12 times the rules'
        # capacitance and the fast one at 0.88 times.
        set factors [dict create slow 1.12 typ 1.0 fast 0.88]
        if {![dict exists $factors $::env(CORNER)]} {
            error "parasitics: no capacitance factor for corner $::env(CORNER)"
        }
        set corner_spef [file rootname $spef_file]_$::env(CORNER).spef
        exec python3 [file join [file dirname [info script]] spef_scale.py] --in $spef_file --out $corner_spef \
            --factor [dict get $factors $::env(CORNER)]
        read_spef $corner_spef
    }
    default {
        error "parasitics: PARASITICS must be placement, global_route or extracted, not $::env(PARASITICS)"
    }
}
