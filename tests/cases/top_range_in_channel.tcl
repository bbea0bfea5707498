# Bad input for the descriptor strips of scripts/check_floorplan.tcl: every range and
# base flop packed into its strip, and then one range flop moved to the north end of
# the vertical channel.
# Usage in openroad: read_db rop_write.odb, source this file, write_db bad.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# strips and channel from the slices as placed
set west_column {}
set east_column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] xCenter]} {
    lappend west_column [$box xMin] [$box xMax]
  } else {
    lappend east_column [$box xMin] [$box xMax]
  }
}
set west_edge [tcl::mathfunc::min {*}$west_column]
set east_edge [tcl::mathfunc::max {*}$east_column]
set channel_x [expr {([tcl::mathfunc::max {*}$west_column] + [tcl::mathfunc::min {*}$east_column]) / 2}]

# Flops packed in columns from the bottom of the strip, one row height apart. They
# overlap the other cells of those rows, which the floorplan check does not look at.
foreach {prefix low high} [list u_range_table [$core xMin] $west_edge u_base_table $east_edge [$core xMax]] {
  set x $low
  set y [$core yMin]
  foreach inst [$block getInsts] {
    if {![string match "$prefix.*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    if {$y + $row_height > [$core yMax]} {
      set x [expr {$x + $width}]
      set y [$core yMin]
    }
    if {$x + $width > $high} {
      error "top_range_in_channel: the $prefix flops do not fit their strip"
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    set y [expr {$y + $row_height}]
  }
}

# one range flop at the channel head
set inst [$block findInst {u_range_table.g_surface\[0\].g_byte\[0\].first_value\[0\]$_DFF_P_}]
$inst setLocation [expr {round($channel_x - [[$inst getMaster] getWidth] / 2.0)}] [expr {[$core yMax] - 4 * $row_height}]
