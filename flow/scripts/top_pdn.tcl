# Top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# slice rows, columns and straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set slice_master [[ord::get_db] findMaster rop_slice]
set slice_middles {}
set slice_columns {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  set box [$inst getBBox]
  lappend slice_middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend slice_columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set slice_middles [lsort -real -unique $slice_middles]
set slice_columns [lsort -real -index 0 -unique $slice_columns]
if {[llength $slice_middles] != 2 || [llength $slice_columns] != 2} {
  utl::error FLW 971 "top_pdn: expected the slices in two rows and two columns"
}
set row_channel [expr {([lindex $slice_middles 0] + [lindex $slice_middles 1]) / 2.0}]
set column_channel [expr {([lindex $slice_columns 0 1] + [lindex $slice_columns 1 0]) / 2.0}]

set strap_x {}
foreach net {VSS VDD} {
  set xs {}
  foreach mpin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  lappend strap_x [lindex [lsort -real $xs] 0]
}
set strap_pair_x [expr {([lindex $strap_x 0] + [lindex $strap_x 1]) / 2.0}]

proc grid_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 straps stay narrow at 10.8 um because M6 carries the crossing buses. Sign-off's
# solver draws a slice's whole current at the middle of each of its M5 pins, and two
# extra pairs cross every slice's middle row to take it, 0.18 and 0.54 um off it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.072 -pitch 10.8 \
  -offset [grid_offset [expr {[lindex $slice_middles 0] + 5.4 - 0.18}] $core_y 10.8]
foreach middle $slice_middles {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.072 -pitch 0.72 -number_of_straps 2 \
    -offset [expr {$middle - 0.54 - $core_y}] -starts_with POWER
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 \
  -offset [grid_offset [expr {$column_channel - 0.384}] $core_x 10.8]

# At 5.5 um one M8 pair lies on the horizontal channel and within 0.07 um of each
# slice row's middle.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.5 \
  -offset [grid_offset [expr {$row_channel - 1.2}] $core_y 5.5]

# The M9 pairs must stay under the bump columns of the sign-off configuration:
# VDD straps cover x = 5.08 um and VSS straps x = 24.68 um, every 43.2 um.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 1.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts closer than the kit's spacing rule, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# pdngen packs V8 cuts closer than the kit allows, so the cut pitch is set.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, with M7 pairs over their M5 strap pairs
# pdngen cuts a layer of the core grid wherever a macro grid draws that layer. Only
# M7 is drawn here, because M6 or M8 drawn here left the east strip joined to the
# rest only through the horizontal channel.
define_pdn_grid -name slices -macro -cells rop_slice -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$strap_pair_x - 0.308}] -starts_with GROUND
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# L2 SRAM bars
define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
