# Scan chains reordered along the built clock tree, ahead of hold repair

# Chains stitched by location join flops on different leaves and clock-gate branches.
# Such a link has no common clock path to credit against the derate, so hold repair
# puts buffers on its scan-in pin. Each chain keeps its ports and its flops, which
# are put in the order of their clock leaves, depth first through the tree, and by
# location within a leaf.
set block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# present chains, traced back from every scan-in pin through buffers
set next_of {}
set path_buffers {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set net [[$inst findITerm SI] getNet]
  set previous ""
  while {$net ne "NULL"} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      set previous $port
      break
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      set previous [$source getName]
      break
    }
    if {![string match BUF* $master]} break
    lappend path_buffers $source
    set net [[$source findITerm A] getNet]
  }
  if {$previous eq ""} {
    utl::error FLW 961 "scan_reorder: scan-in of [$inst getName] comes from neither a scan flop nor a port"
  }
  if {[dict exists $next_of $previous]} {
    utl::error FLW 962 "scan_reorder: $previous feeds two scan-in pins"
  }
  dict set next_of $previous $inst
}

# The level's own chains, as scan_stitch.tcl planned them. The top's chains 0 to 7
# run through the slices and hold none of the top's flops.
switch [$block getName] {
  rop_slice { set own_chains {0 1} }
  rop_write { set own_chains {8 9 10 11 12 13 14 15} }
  default { utl::error FLW 960 "scan_reorder: no chains planned for [$block getName]" }
}
set chains {}
foreach scan_in [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$scan_in getName] -> chain]} continue
  if {$chain ni $own_chains} continue
  if {![dict exists $next_of [$scan_in getName]]} {
    utl::error FLW 963 "scan_reorder: [$scan_in getName] feeds no chain"
  }
  set members {}
  set inst [dict get $next_of [$scan_in getName]]
  while {1} {
    lappend members $inst
    if {[llength $members] > [llength $flops]} {
      utl::error FLW 964 "scan_reorder: chain $chain runs in a loop"
    }
    if {![dict exists $next_of [$inst getName]]} break
    set inst [dict get $next_of [$inst getName]]
  }
  dict set chains $chain $members
}
set chained [tcl::mathop::+ {*}[lmap members [dict values $chains] {llength $members}]]
if {$chained != [llength $flops]} {
  utl::error FLW 965 "scan_reorder: chains hold $chained of [llength $flops] scan flops"
}

# Chain ends. Walking back from scan_out through buffers that drive nothing else
# gives the pin that moves to the new last flop, so that no functional load moves.
set end_pins {}
dict for {chain members} $chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 966 "scan_reorder: no scan_out port for chain $chain"
  }
  set load $scan_out
  set net [$scan_out getNet]
  set moving ""
  set source ""
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$moving eq "" && ($loads > 1 || ![string match BUF* [[$source getMaster] getName]])} {
      set moving $load
    }
    if {[string match SDFH* [[$source getMaster] getName]]} break
    if {![string match BUF* [[$source getMaster] getName]]} {
      set source ""
      break
    }
    set load [$source findITerm A]
    set net [$load getNet]
  }
  if {$source eq "" || $source ne [lindex $members end]} {
    utl::error FLW 967 "scan_reorder: scan_out\[$chain\] is not driven by the last flop of its chain"
  }
  dict set end_pins $chain $moving
}

# Clock port of a clock pin, through buffers and clock gates. Empty when the clock
# comes from anything else.
proc scan_clock_root {iterm} {
  global scan_clock_roots
  set net [$iterm getNet]
  set visited {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $scan_clock_roots $name]} {
      set root [dict get $scan_clock_roots $name]
      break
    }
    lappend visited $name
    set root [scan_input_port $net]
    if {$root ne ""} break
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
  foreach name $visited {
    dict set scan_clock_roots $name $root
  }
  return $root
}

# index of the instance nearest to a point, the instance first in each item
proc scan_nearest {items point} {
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    lassign [scan_centre [lindex $item 0]] item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Depth first below a clock net, collecting the chain's flops leaf by leaf. The
# flops of a leaf and the branches of a net are taken nearest first from the last
# flop placed, which keeps the chain wire short without changing the leaf order.
proc scan_visit {net} {
  global scan_members scan_order scan_position
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      if {[dict exists $scan_members [$inst getName]]} {
        lappend flops $inst
      }
    } elseif {[string match BUF* $master]} {
      lappend branches [list $inst [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend branches [list $inst [[$inst findITerm GCLK] getNet]]
    }
  }
  while {[llength $flops]} {
    set index [scan_nearest $flops $scan_position]
    set inst [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend scan_order $inst
    set scan_position [scan_centre $inst]
  }
  while {[llength $branches]} {
    set index [scan_nearest $branches $scan_position]
    set output [lindex $branches $index 1]
    set branches [lreplace $branches $index $index]
    if {$output ne "NULL"} {
      scan_visit $output
    }
  }
}

# links that join two leaves
proc scan_leaf_changes {chains} {
  set changes 0
  dict for {chain members} $chains {
    set previous ""
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

# new order of each chain, from the scan_in port
set ::scan_clock_roots {}
set ordered_chains {}
set clock_of {}
dict for {chain members} $chains {
  set roots {}
  set ::scan_members {}
  foreach inst $members {
    dict set roots [scan_clock_root [$inst findITerm CLK]] 1
    dict set ::scan_members [$inst getName] 1
  }
  if {[dict size $roots] != 1 || [dict keys $roots] eq ""} {
    utl::error FLW 968 "scan_reorder: chain $chain is clocked from '[dict keys $roots]', not from one clock port"
  }
  set clock [dict keys $roots]
  dict set clock_of $chain $clock

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set ::scan_order {}
  set ::scan_position [scan_centre [lindex $members 0]]
  if {[$scan_in getFirstPinPlacementStatus] ne "NONE"} {
    set ::scan_position [list [[$scan_in getBBox] xCenter] [[$scan_in getBBox] yCenter]]
  }
  scan_visit [[$block findBTerm $clock] getNet]
  set ordered $::scan_order
  if {[llength $ordered] != [llength $members]} {
    utl::error FLW 969 "scan_reorder: the tree from $clock reaches [llength $ordered] of the [llength $members] flops of chain $chain"
  }

  # the chain runs from the end nearer scan_in, as at stitching
  if {[$scan_in getFirstPinPlacementStatus] ne "NONE" && [$scan_out getFirstPinPlacementStatus] ne "NONE"} {
    set in_box [$scan_in getBBox]
    set out_box [$scan_out getBBox]
    lassign [scan_centre [lindex $ordered 0]] first_x first_y
    lassign [scan_centre [lindex $ordered end]] last_x last_y
    set forward [expr {abs([$in_box xCenter] - $first_x) + abs([$in_box yCenter] - $first_y) +
                       abs([$out_box xCenter] - $last_x) + abs([$out_box yCenter] - $last_y)}]
    set backward [expr {abs([$in_box xCenter] - $last_x) + abs([$in_box yCenter] - $last_y) +
                        abs([$out_box xCenter] - $first_x) + abs([$out_box yCenter] - $first_y)}]
    if {$backward < $forward} {
      set ordered [lreverse $ordered]
    }
  }
  dict set ordered_chains $chain $ordered
}
set changes_before [scan_leaf_changes $chains]

# restitched: scan_in, each QN to the next SI, the last QN to scan_out
dict for {chain ordered} $ordered_chains {
  set members [dict get $chains $chain]
  set previous_net [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous_net
    }
  }
  set end_pin [dict get $end_pins $chain]
  $end_pin disconnect
  $end_pin connect $previous_net
}

# buffers left driving nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer [lsort -unique $path_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set path_buffers $kept
}

# report in the format of the stitching, which the scan shift simulation reads
set dbu [$block getDbUnitsPerMicron]
set report_lines {}
set total_length 0.0
dict for {chain ordered} $ordered_chains {
  set wire 0
  set previous_centre {}
  foreach inst $ordered {
    set centre [scan_centre $inst]
    if {[llength $previous_centre]} {
      set wire [expr {$wire + abs([lindex $centre 0] - [lindex $previous_centre 0]) + abs([lindex $centre 1] - [lindex $previous_centre 1])}]
    }
    set previous_centre $centre
  }
  set wire_um [expr {double($wire) / $dbu}]
  set total_length [expr {$total_length + $wire_um}]
  lappend report_lines [format "chain %2d  %-8s  %5d flops  %9.1f um  %s to %s" \
    $chain [dict get $clock_of $chain] [llength $ordered] $wire_um [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}

set report [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
puts $report "design [$block getName]"
foreach line $report_lines {
  puts $report $line
}
puts $report [format "flop to flop wire, Manhattan between cell centres: %.0f um" $total_length]

# flops of each chain from scan_in
dict for {chain ordered} $ordered_chains {
  puts $report "order of chain $chain"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
}
close $report
foreach line $report_lines {
  puts "scan_reorder: $line"
}
puts "scan_reorder: links between two clock leaves, $changes_before before and [scan_leaf_changes $ordered_chains] after,\
  $removed scan path buffers removed"
