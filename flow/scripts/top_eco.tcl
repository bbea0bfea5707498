# Top ECO ahead of the repair: the ctrl_clk root delay on the routed clocks
#
# route_eco.tcl sources this script in its own scope, so everything here lives in a
# namespace of its own and leaves route_eco's variables alone (a loop variable named
# round here once turned its setup round into a hold round).
namespace eval ::top_eco {

  set block [ord::get_db_block]

  proc crossing_clock_pins {from to side} {
    set pins [dict create]
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 5000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $path $side]]
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
    return [dict values $pins]
  }

  proc arrival_range {pins edge} {
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_${edge}_rise}]]
    return [list [lindex $values 0] [lindex $values end]]
  }

  # Skew between the two clocks' registers at the crossing, in ps, at one edge: the
  # larger of core after ctrl and ctrl after core.
  proc crossing_skew {core ctrl edge} {
    lassign [arrival_range $core $edge] core_least core_greatest
    lassign [arrival_range $ctrl $edge] ctrl_least ctrl_greatest
    return [expr {max($core_greatest - $ctrl_least, $ctrl_greatest - $core_least)}]
  }

  # Offset of the ctrl registers from the middle of the core registers, in ps. A
  # positive offset means ctrl_clk is early and wants more root delay.
  proc crossing_offset {core ctrl} {
    set offsets {}
    foreach edge {max min} {
      lassign [arrival_range $core $edge] core_least core_greatest
      lassign [arrival_range $ctrl $edge] ctrl_least ctrl_greatest
      lappend offsets [expr {($core_least + $core_greatest - $ctrl_least - $ctrl_greatest) / 2}]
    }
    return [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2}]
  }

  set core_facing [concat [crossing_clock_pins ctrl_clk core_clk endpoint] [crossing_clock_pins core_clk ctrl_clk startpoint]]
  set ctrl_facing [concat [crossing_clock_pins ctrl_clk core_clk startpoint] [crossing_clock_pins core_clk ctrl_clk endpoint]]
  if {[llength $core_facing] == 0 || [llength $ctrl_facing] == 0} {
    utl::error FLW 940 "top_eco: no paths between core_clk and ctrl_clk"
  }

  # Root delay buffers of the tree stage (ctrl_clk_delay_*) come off one at a time
  # while ctrl_clk is late, and new ones go in at the port while it is early. Each
  # step is judged on the routed parasitics of the nets it did not touch.
  set ctrl_port [$block findBTerm ctrl_clk]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [$ctrl_port getBBox]
  set delay_x [$port_box xMin]
  set delay_y [expr {[$port_box yMin] - 3 * $dbu}]
  set offset [crossing_offset $core_facing $ctrl_facing]
  puts [format "top_eco: ctrl_clk %+.1f ps from the middle of the core registers, skew %.1f ps slow and %.1f ps fast" \
    $offset [crossing_skew $core_facing $ctrl_facing max] [crossing_skew $core_facing $ctrl_facing min]]

  # insert_buffer gives each buffer a number of its own after the name asked for, so
  # the tree stage's buffers are found by the prefix.
  set delay_buffers {}
  foreach inst [$block getInsts] {
    if {[string match ctrl_clk_delay_* [$inst getName]]} { lappend delay_buffers [$inst getName] }
  }
  puts "top_eco: [llength $delay_buffers] root delay buffers from the tree stage"
  set removed 0
  set added 0
  for {set step 0} {$step < 20} {incr step} {
    if {$offset < -7.5} {
      if {$removed >= [llength $delay_buffers]} break
      remove_buffers [lindex $delay_buffers $removed]
      incr removed
    } elseif {$offset > 7.5} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$ctrl_port getNet] getName] \
        -buffer_name ctrl_clk_eco_delay_$added
      [[lindex [[$ctrl_port getNet] getITerms] 0] getInst] setLocation $delay_x $delay_y
      incr added
    } else {
      break
    }
    set offset [crossing_offset $core_facing $ctrl_facing]
  }
  puts [format "top_eco: %d root buffers removed and %d added, ctrl_clk %+.1f ps from the middle, skew %.1f ps slow and %.1f ps fast" \
    $removed $added $offset [crossing_skew $core_facing $ctrl_facing max] [crossing_skew $core_facing $ctrl_facing min]]
}
