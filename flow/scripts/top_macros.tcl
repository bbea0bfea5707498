# Slices in a 2x2 array and the L2 macros in the east strip. A slice's number is
# the number in its instance name: 0 north-west, 1 south-west, 2 north-east and
# 3 south-east. The south row is mirrored about the x axis, so that every slice
# has its south edge pins facing the horizontal channel.

set west_strip $::env(ROP_WEST_STRIP)
set channel $::env(ROP_CHANNEL)
set edge_gap $::env(ROP_EDGE_GAP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_middle_y [expr {[$die yMax] / 2.0 / $dbu}]

set slice_master [$db findMaster rop_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set west_x $west_strip
set east_x [expr {$west_strip + $slice_width + $channel}]
set north_y [expr {$edge_gap + $slice_height + $channel}]

# Mirroring puts a pin that lies on one of the slice's M4 tracks half a pitch off
# the top's, where the router found no access point (DRT-0073 on
# u_slice1/blk_addr[0]). The south row therefore sits where its mirrored tracks
# meet the top's, the next such place above the edge gap.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set gap_dbu [expr {round($edge_gap * $dbu)}]
set south_dbu [expr {$gap_dbu + (2 * $m4_origin - [$slice_master getHeight] - $gap_dbu) % $m4_pitch}]
set south_y [expr {$south_dbu / double($dbu)}]

# slices
set places [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $west_x $south_y MX] \
  2 [list $east_x $north_y R0] \
  3 [list $east_x $south_y MX]]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  if {![regexp {(\d+)} [$inst getName] -> index] || ![dict exists $places $index] || $index in $placed} {
    utl::error FLW 921 "top_macros: cannot tell the slice number of [$inst getName]"
  }
  lassign [dict get $places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lappend placed $index
}
if {[llength $placed] != 4} {
  utl::error FLW 922 "top_macros: found [llength $placed] slices, expected 4"
}

# L2 macros stacked against the east edge around the horizontal channel, pins west
# toward the L2 control logic. The east edge above and below them carries wr0 and wr1.
set l2 [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
if {[llength $l2] != 2} {
  utl::error FLW 923 "top_macros: found [llength $l2] L2 macros, expected 2"
}
set l2_master [$db findMaster fakeram_256x64]
set l2_width [expr {[$l2_master getWidth] / double($dbu)}]
set l2_height [expr {[$l2_master getHeight] / double($dbu)}]
set l2_x [expr {floor(($die_urx - 1.08 - $l2_width) / 0.054) * 0.054}]
set l2_low [expr {floor(($die_middle_y - $l2_height - 1.08) / 0.048) * 0.048}]
set l2_high [expr {ceil(($die_middle_y + 1.08) / 0.048) * 0.048}]
place_macro -macro_name [lindex $l2 0] -location [list $l2_x $l2_high] -orientation R0 -exact
place_macro -macro_name [lindex $l2 1] -location [list $l2_x $l2_low] -orientation R0 -exact

