# Route session of route_fix.tcl: the nets named in ROP_FIX_NETS lose their wires
# and are routed again with the rest of the level in place. A line 'pin INST PIN'
# names the net on that pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROP_FIX_ROUTE_DB) $::env(ROP_FIX_SDC)
set block [ord::get_db_block]
set stem $::env(ROP_FIX_STEM)

set channel [open $::env(ROP_FIX_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set stripped 0
foreach name $names {
  if {[lindex $name 0] eq "pin"} {
    set inst [$block findInst [lindex $name 1]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [lindex $name 2]]] eq "NULL"} {
      error "route_fix: pin [lrange $name 1 2] is not in the design"
    }
    set net [$iterm getNet]
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "route_fix: no net for '$name' in the design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "route_fix: wires of $stripped of [llength $names] nets taken off"

# Keep-outs beside an instance's edge, where the router left a wire end too close to
# its obstruction: one 'LAYER X1 Y1 X2 Y2 INSTANCE' (the marker, um) a line. Each
# is a strip 0.1 um wide along the whole edge that the marker touches, on the
# marker's layer, so that no via of this route lands on the last track before that
# edge. They hold only for this route and are removed before the database is written.
set keepouts {}
if {[info exists ::env(ROP_FIX_KEEPOUTS)] && [file exists $::env(ROP_FIX_KEEPOUTS)]} {
  set channel [open $::env(ROP_FIX_KEEPOUTS)]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(0.1 * $dbu)}]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign $line layer_name x1 y1 x2 y2 instance_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set instance [$block findInst $instance_name]
    if {$layer eq "NULL" || $instance eq "NULL"} {
      error "route_fix: keep-out '$line' names no layer or instance of the design"
    }
    set box [$instance getBBox]
    set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set gaps [list [expr {abs($x - [$box xMin])}] west [expr {abs($x - [$box xMax])}] east \
                   [expr {abs($y - [$box yMin])}] south [expr {abs($y - [$box yMax])}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $edge {
      west  { set area [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] }
      south { set area [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] }
      north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] }
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$area]
    puts "route_fix: keep-out on $layer_name along the $edge edge of $instance_name"
  }
  close $channel
}

set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$arguments
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
puts "route_fix: routed and written to $stem.odb"
