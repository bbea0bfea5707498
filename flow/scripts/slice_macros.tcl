# Slice macros, drawn for slice 0 (north-west). Every fakeram has its pins on its
# left edge, so R0 faces the pins west and MY faces them east.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc width_of {master} {
  set cell [[ord::get_db] findMaster $master]
  return [expr {[$cell getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lower left corner snapped up to the site in x and down to 0.048 um in y, which
# keeps the M4 pins on the M4 tracks in both row orientations.
proc place_at {name x y orientation} {
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set ways [macros_of $block fakeram7_256x34]
set tags [macros_of $block fakeram7_256x32]
set bits [macros_of $block fakeram_256x64]
set halves [macros_of $block fakeram7_128x64]
if {[llength $ways] != 2 || [llength $tags] != 1 || [llength $bits] != 1 || [llength $halves] != 4} {
  utl::error FLW 911 "slice_macros: expected 2 x 256x34, 1 x 256x32, 1 x 256x64 and 4 x 128x64"
}

# Lookup macros in a row along the north edge of the west half, pins east toward
# the tag compare and the combine match. Each gap carries the pins of the macro on
# its west side south to the logic. With 4.32 um gaps the first global route had
# most of its overflow in them and at the east end of the row, and detailed routing
# kept 17,000 violations after its first pass, so each gap is 12.96 um, with rows
# between the halos.
set gap 12.96
set x $core_llx
foreach name [concat $ways $tags $bits] master {fakeram7_256x34 fakeram7_256x34 fakeram7_256x32 fakeram_256x64} {
  place_at $name $x [expr {$core_ury - 42.0}] MY
  set x [expr {$x + [width_of $master] + $gap}]
}

# Combine macros as a 2x2 group in the east half, 21.6 um right of the centre and
# centred in y, in name order so that each column is one depth bank. The west
# column faces the merge logic and the east column the eviction and block output,
# back to back.
set width [width_of fakeram7_128x64]
set west_x [expr {($core_llx + $core_urx) / 2 + 21.6}]
set east_x [expr {$west_x + $width}]
set low_y [expr {($core_lly + $core_ury) / 2 - 21.6 - 0.54}]
set high_y [expr {$low_y + 21.6 + 1.08}]
place_at [lindex $halves 0] $west_x $high_y R0
place_at [lindex $halves 1] $west_x $low_y R0
place_at [lindex $halves 2] $east_x $high_y MY
place_at [lindex $halves 3] $east_x $low_y MY
