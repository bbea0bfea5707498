# Scan insertion, second half: chains stitched by location after global placement

# chains of each level, by the clock port of their domain
set block [ord::get_db_block]
set design [$block getName]
switch $design {
  rop_slice {
    set chains_of_clock {core_clk {0 1}}
  }
  rop_write {
    set chains_of_clock {core_clk {8 9 10 11 12 13 14} ctrl_clk {15}}
  }
  default {
    utl::error FLW 941 "scan_stitch: no chains planned for $design"
  }
}

set ::scan_stitch_clock_root {}

# Clock port of a clock pin, through buffers and clock gates. Empty when the clock
# comes from anything else.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::scan_stitch_clock_root $name]} {
      set root [dict get $::scan_stitch_clock_root $name]
      break
    }
    lappend visited $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break

    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match BUFx* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICGx* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  foreach name $visited {
    dict set ::scan_stitch_clock_root $name $root
  }
  return $root
}

# Position on a Hilbert curve over a square grid of 2^order cells a side
proc scan_hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on a pin, made if the pin has none
proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set flops_of_clock {}
foreach clock [dict keys $chains_of_clock] {
  dict set flops_of_clock $clock {}
}
set strays {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $flops_of_clock $clock]} {
    lappend strays "[$inst getName] (clock from '$clock')"
    continue
  }
  dict lappend flops_of_clock $clock $inst
}
if {[llength $strays]} {
  utl::error FLW 942 "scan_stitch: [llength $strays] scan flops outside the planned clock domains: [lrange $strays 0 4]"
}

# Each domain's flops are ordered along a Hilbert curve and the curve is cut into
# equal pieces, so every chain is compact and the lengths differ by one flop at most.
# A single curve over a square would leave half of a 2:1 die empty and jump across
# it, so the die is covered by a row of squares whose curves run from the lower left
# to the lower right corner and join end to end. A grid cell of about one row height
# keeps neighbouring flops apart.
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy])}]
set short_side [expr {min([$die dx], [$die dy])}]
set squares [expr {max(1, round(double($long_side) / $short_side))}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set order 1
while {(1 << $order) * $row_height < $short_side} {
  incr order
}
set side [expr {1 << $order}]
set cell_along [expr {double($long_side) / ($squares * $side)}]
set cell_across [expr {double($short_side) / $side}]

set report_lines {}
set chain_order {}
set total_length 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {clock chains} $chains_of_clock {
  set flops [dict get $flops_of_clock $clock]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    utl::error FLW 943 "scan_stitch: $count flops on $clock for $chain_count chains"
  }

  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set along [expr {$x - [$die xMin]}]
    set across [expr {$y - [$die yMin]}]
    if {[$die dx] < [$die dy]} {
      lassign [list $across $along] along across
    }
    set column [expr {min(int($along / $cell_along), $squares * $side - 1)}]
    set row [expr {min(int($across / $cell_across), $side - 1)}]
    set index [expr {($column / $side) * $side * $side + [scan_hilbert_index $order [expr {$column % $side}] $row]}]
    lappend keyed [list $index [$inst getName] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]

  # equal shares of the curve, the first few one flop longer
  set share [expr {$count / $chain_count}]
  set longer [expr {$count % $chain_count}]
  set start 0
  set position 0
  foreach chain $chains {
    set length [expr {$share + ($position < $longer)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    incr position

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 944 "scan_stitch: no scan_in or scan_out port for chain $chain"
    }

    # With both ports placed, the chain runs from the end nearer scan_in.
    if {[$scan_in getFirstPinPlacementStatus] ne "NONE" && [$scan_out getFirstPinPlacementStatus] ne "NONE"} {
      set in_box [$scan_in getBBox]
      set out_box [$scan_out getBBox]
      lassign [scan_centre [lindex $members 0]] first_x first_y
      lassign [scan_centre [lindex $members end]] last_x last_y
      set forward [expr {abs([$in_box xCenter] - $first_x) + abs([$in_box yCenter] - $first_y) +
                         abs([$out_box xCenter] - $last_x) + abs([$out_box yCenter] - $last_y)}]
      set backward [expr {abs([$in_box xCenter] - $last_x) + abs([$in_box yCenter] - $last_y) +
                          abs([$out_box xCenter] - $first_x) + abs([$out_box yCenter] - $first_y)}]
      if {$backward < $forward} {
        set members [lreverse $members]
      }
    }

    # scan_in to the first flop
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$scan_in getName]]
      if {$in_net eq "NULL"} {
        utl::error FLW 946 "scan_stitch: cannot make a net for [$scan_in getName]"
      }
      $scan_in connect $in_net
    }
    set previous_net $in_net
    set wire 0
    set previous_centre {}

    # each flop's QN to the next flop's SI
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [scan_net_of $block [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
      set centre [scan_centre $inst]
      if {[llength $previous_centre]} {
        set wire [expr {$wire + abs([lindex $centre 0] - [lindex $previous_centre 0]) + abs([lindex $centre 1] - [lindex $previous_centre 1])}]
      }
      set previous_centre $centre
    }

    # The RTL ties scan_out low, through the port buffer that synthesis adds. The
    # last QN takes the tie's place, and the tie goes if it drives nothing else.
    set load_pin ""
    set net [$scan_out getNet]
    set tie ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match TIE* $master]} {
        set tie $driver
        break
      }
      if {![string match BUFx* $master]} break
      set load_pin [$driver findITerm A]
      set net [$load_pin getNet]
    }
    if {$tie eq ""} {
      utl::error FLW 945 "scan_stitch: scan_out\[$chain\] is not tied low, so it may be stitched already"
    }
    if {$load_pin eq ""} {
      $scan_out disconnect
      $scan_out connect $previous_net
    } else {
      $load_pin disconnect
      $load_pin connect $previous_net
    }
    set tie_loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {!$tie_loads} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }

    set wire_um [expr {double($wire) / $dbu}]
    set total_length [expr {$total_length + $wire_um}]
    lappend report_lines [format "chain %2d  %-8s  %5d flops  %9.1f um  %s to %s" \
      $chain $clock $length $wire_um [[lindex $members 0] getName] [[lindex $members end] getName]]
    dict set chain_order $chain [lmap inst $members {$inst getName}]
  }
}

set report [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
puts $report "design $design"
foreach line $report_lines {
  puts $report $line
}
puts $report [format "flop to flop wire, Manhattan between cell centres: %.0f um" $total_length]

# flops of each chain from scan_in, which the scan shift check holds the netlist to
dict for {chain names} $chain_order {
  puts $report "order of chain $chain"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
foreach line $report_lines {
  puts "scan_stitch: $line"
}
