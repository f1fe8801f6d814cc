# Global route estimate of the placed layout

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(PLACED_ODB)

# Route on the tracks and layers of the flow
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
