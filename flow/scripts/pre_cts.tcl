# Clock tree set-up, before clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um, an average over all layers. The
# tree is routed on M4 and M5, so we estimate it on M5 (19 ohm/um) to avoid a tree
# built for wires three times as resistive as the real ones.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Left on the net, the SRAMs get a macro tree of their own and are clocked well
# before the flops that drive and capture them. post_cts.tcl hangs each pin on the
# register tree beside it once the tree is built.
set ::sram_clock_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list $iterm [$net getName]]
}
foreach entry $::sram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
