# Setup repair after the global route

# Report each mode and corner on the flow's own routes
# A saved stage keeps only the guides, so these are the figures of the
# routes that the repair saw.
report_scene_slacks "global route, after the flow's repair"

# Repair setup once more, then route the changed nets again
# The hold repair that ends the flow's own round resizes cells on paths that
# met setup, and left the merge tree's broadcast to the link buffers short.
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slacks "global route"
