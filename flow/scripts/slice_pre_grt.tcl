# Global routing adjustment of the slice, by layer
# M2 is where every pin is reached, so it keeps the most back. The residency lines
# SRAM blocks M2 and M4, the only horizontal layers, over its column, and about
# 1,450 nets cross south of it. With 0.40 on M2 and 0.15 on M4 that band ran out
# of tracks and the overflow went over the macro (1,353 gcells in a global route
# alone on run 71's tree), where the detailed router left shorts and spacing faults.
# With 0.30 and 0.05 the same route ended with none. The platform's value is
# stored at the floorplan, so it is set again here.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.22
set_global_routing_layer_adjustment M4 0.05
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
