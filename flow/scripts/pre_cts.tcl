# Clock tree set-up, before clock_tree_synthesis

# clock wire estimate, fitted to global route
lassign $::env(ROP_CLOCK_WIRE_RC) clock_resistance clock_capacitance
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance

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
