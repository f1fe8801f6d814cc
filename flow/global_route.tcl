# Setup for the global route

# Set the layer reserves here, not in the floorplan
# The placer reads the floorplan's reserves as congestion, so they would
# change the placement.
source [file join [file dirname [info script]] route_layers.tcl]

# Read both modes for the repair that follows the route
source [file join [file dirname [info script]] modes.tcl]
