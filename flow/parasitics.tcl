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
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef_file
        read_spef $spef_file
    }
    default {
        error "parasitics: PARASITICS must be placement, global_route or extracted, not $::env(PARASITICS)"
    }
}
