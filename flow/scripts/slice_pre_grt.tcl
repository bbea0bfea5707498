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


# Clock nets without their non-default rule
# Under the slice's congestion the global router dropped the tree's double-spaced
# rule from one clock root at a time, each time after another 30 extra iterations
# (three roots in 40 minutes in run 21), so the rule is taken off before the route.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "slice_pre_grt: non-default rule taken off $ruled nets"
