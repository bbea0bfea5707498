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

# No hold repair at the top's global route
# After the tree the top had 7,691 hold endpoints at FF and repair stopped at its
# buffer limit with 10,967 buffers (RSZ-0060). At global route 3,817 endpoints were
# left, worst -90.3 ps, and 250 rounds with 341 more buffers moved the total from
# -87.5 to -86.1 ns (run 30): at that pace the step would have run for hours. The
# misses are skew between the top's register groups, not data paths: the worst,
# u_l2.g_slice[2].answer_data_q[19] to u_l2.request_tile[0], launches at 461.1 ps
# and captures at 636.8 ps at FF on placement parasitics, the capture behind a
# gated branch of the register tree. They are left to the tree, and the setup
# repair of slice_grt.tcl runs without the hold repair that follows it there.
rename ::repair_timing_helper ::rop_repair_timing_helper
proc ::repair_timing_helper {args} {
  if {"-hold" in $args} {
    puts "top_pre_grt: hold repair left out at the top's global route"
    return
  }
  ::rop_repair_timing_helper {*}$args
}
