# Global routing adjustment of the slice
# The first routes of the slice kept a small overflow south of the east end of the
# lookup macro row with 25% of every layer held back, and the router asked for 22%.
# The platform's value is stored at the floorplan, so it is set again here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
