# Global routing adjustment of the slice, by layer
# With 22% on every layer (run 13), the global route used M2 most (40%) and M5
# least (8%), and most detailed-route violations were M2 spacing and end-of-line
# rules around the cell pins (eolKeepOut, EOL, shorts). M2 is where every pin is
# reached, so it keeps 40% back and M4 and M5 take more of the wiring. The
# platform's value is stored at the floorplan, so it is set again here.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.22
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

