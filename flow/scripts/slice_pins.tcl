# Slice pins by side, drawn for slice 0 (north-west). The top mirrors slices 1 and 3
# about the x axis, so the south edge always faces the horizontal channel.

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$width / 2}]

# quads in on the west edge, below the lookup macros
set_io_pin_constraint -pin_names [port_names {in_valid in_data[*] in_be[*] in_surface[*] in_tile[*] in_offset[*] in_credit}] \
  -region left:1-[format %.2f [expr {$height / 2 - 2}]]

# blocks out on the east edge
set_io_pin_constraint -pin_names [port_names {blk_valid blk_ready blk_addr[*] blk_data[*] blk_be[*] blk_last}] \
  -region right:*

# Clock and reset in the middle of the south edge, where the top's branch along the
# horizontal channel passes every slice at the same point.
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
  -region bottom:[format %.2f [expr {$middle - 1}]]-[format %.2f [expr {$middle + 1}]]

# misses, fence, status and events on the east half of the south edge
set_io_pin_constraint -pin_names [port_names {miss_* rsp_* fence_req fence_done init_done ev_*}] \
  -region bottom:[format %.2f [expr {$middle + 4}]]-[format %.2f [expr {$width - 2}]]

# scan on the west half of the south edge
set_io_pin_constraint -pin_names [port_names {scan_en scan_in[*] scan_out[*]}] \
  -region bottom:2-[format %.2f [expr {$middle - 4}]]
