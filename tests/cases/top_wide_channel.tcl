# Bad input for scripts/check_floorplan.tcl: slices 2 and 3 moved 4.32 um east, so the
# vertical channel is 15.12 um wide against the limit of 12 um.
# Usage in openroad: read_db rop_write.odb, source this file, write_db bad.odb

set block [ord::get_db_block]
set step [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice" || ![regexp {[23]$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus FIRM
}
