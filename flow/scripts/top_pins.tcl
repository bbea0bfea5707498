# Top pins by side. Quads enter on the west edge, blocks and fills leave on the east
# edge, the AXI4-Lite port, clocks and resets come in at the north end of the vertical
# channel, and perf events and scan at its south end.

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle_y [expr {$height / 2}]

# the vertical channel, with a little room either side
set slice_master [[ord::get_db] findMaster rop_slice]
set channel_x [expr {$::env(ROP_WEST_STRIP) + [$slice_master getWidth] / double($dbu)}]
set channel_low [format %.2f [expr {$channel_x - 2}]]
set channel_high [format %.2f [expr {$channel_x + $::env(ROP_CHANNEL) + 2}]]

# west quad ports
set_io_pin_constraint -pin_names [port_names {quad*}] -region left:*

# East edge: wr0 and the fill address north of the L2 macros, wr1 and the fill
# response south of them.
set l2_clear 46
set_io_pin_constraint -pin_names [port_names {wr0_* fill_ar*}] \
  -region right:[format %.2f [expr {$middle_y + $l2_clear}]]-[format %.2f [expr {$height - 1}]]
set_io_pin_constraint -pin_names [port_names {wr1_* fill_r*}] \
  -region right:1-[format %.2f [expr {$middle_y - $l2_clear}]]

# north: AXI4-Lite, clocks and resets
set_io_pin_constraint -pin_names [port_names {csr_* core_clk ctrl_clk core_rst_n ctrl_rst_n}] \
  -region top:$channel_low-$channel_high

# south: perf events and scan
set_io_pin_constraint -pin_names [port_names {perf_* scan_*}] \
  -region bottom:$channel_low-$channel_high
