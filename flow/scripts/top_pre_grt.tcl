# Global routing layer adjustments of the top

# M6 and M7 carry no pins, and over the slices M6 is the only horizontal layer left
# to the top, so the platform's reserve of a quarter is taken off both. It is set
# here and not at the floorplan because the placer reads it too.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# Clock nets without their non-default rule
# With about 160 gcells still over by one track after its extra iterations, the
# global router dropped the rule of one clock net and began another 30 iterations,
# one net a round. The tree's double-spaced rule is taken off every net here, so
# the route ends after its iterations.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "top_pre_grt: non-default rule taken off $ruled nets"
