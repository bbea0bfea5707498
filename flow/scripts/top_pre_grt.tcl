# Global routing layer adjustments of the top

# M6 and M7 carry no pins, and over the slices M6 is the only horizontal layer left
# to the top, so the platform's reserve of a quarter is taken off both. It is set
# here and not at the floorplan because the placer reads it too.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
