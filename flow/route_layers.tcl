# Global route layers and reserves

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep 5% of the pin access layers in reserve
# In front of the SRAM pins and in the gaps of the SRAM stack the routes take
# about 87% of the Metal2 tracks, so a larger reserve there overflows.
set_global_routing_layer_adjustment Metal2-Metal3 0.05

# Keep no reserve on Metal4 and Metal5
# A 5% reserve left one Metal4 track over at the corner of BUF2 in the gap of
# the SRAM stack, where the tracks were free.
set_global_routing_layer_adjustment Metal4-Metal5 0.0
