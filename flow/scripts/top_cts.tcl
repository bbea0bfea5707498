# Top clock tree set-up, before the tree is built

# clock wire estimate, fitted to global route
lassign $::env(ROP_CLOCK_WIRE_RC) clock_resistance clock_capacitance
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance

# L2 SRAM clock pins off the net
# The tree builder puts the SRAMs on one macro tree with the slices and balances
# them together, which clocks an SRAM well ahead of the flops around it. The SRAM
# clock pins are disconnected here, and post_cts.tcl hangs each of them on the
# register tree once it is built. The slices stay on the net.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rop_slice"} continue

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock]} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
  }
}
foreach entry $::sram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "top_cts: [llength $::sram_clock_pins] SRAM clock pins off the tree until it is built"
