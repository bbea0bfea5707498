# After the clock tree: SRAM clocks, then repair against the budgets of the built tree

# tree buffers below a root net, without crossing a clock gate
proc tree_buffers {root} {
  set nets [list $root]
  set buffers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend buffers $inst
      lappend nets $output
    }
  }
  return $buffers
}

# clock arrival at a pin, by its database name
proc clock_arrival {name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 922 "post_cts: no single pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# SRAM clock pins onto the register tree
# Each SRAM pin that pre_cts.tcl took off gets a BUFx12 of its own, fed first from
# the input net of the nearest leaf buffer. The buffer stands at the pin, except
# where the macro stands against the core's top or bottom edge: there the pin
# (the fakeram's clock pin is at the far end of its pin edge) can be reached only
# along the gap beside the macro, so the buffer goes to the macro's other end,
# level with the pin, and its own output climbs the gap. At the pin, the lookup
# SRAMs' buffers made the tree net that feeds them climb three gaps of 42 um
# each, 310 um routed for a half-perimeter of 113 um in run 19, and global route
# found those SRAMs 265 to 304 ps later than the tree (runs 23 and 29). Each
# buffer's input is then moved up the tree one level at a time, and kept on the
# level where the SRAM clock comes closest to its leaf buffer's output.
if {[info exists ::sram_clock_pins]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set hung {}
  foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [[$iterm getInst] getBBox]
    if {[$macro_box yMax] >= [$core yMax] - 2 * $micron} {
      set pin_y [expr {[$macro_box yMin] - $micron}]
    } elseif {[$macro_box yMin] <= [$core yMin] + 2 * $micron} {
      set pin_y [expr {[$macro_box yMax] + $micron}]
    }

    # nearest leaf buffer that drives flops
    set leaf NULL
    set best -1
    foreach buffer [tree_buffers [$block findNet $root_name]] {
      set drives_flops 0
      foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
          set drives_flops 1
          break
        }
      }
      if {!$drives_flops} continue
      set location [$buffer getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set leaf $buffer
      }
    }
    if {$leaf eq "NULL"} {
      utl::error FLW 921 "post_cts: no leaf buffer under $root_name for [[$iterm getInst] getName]"
    }

    # own buffer at the pin
    set index [llength $hung]
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [list $iterm $buffer $leaf]
  }
  detailed_placement
  set_propagated_clock [all_clocks]

  # level of each buffer's input
  set chosen {}
  for {set level 0} {$level < 4} {incr level} {
    estimate_parasitics -placement
    foreach entry $hung {
      lassign $entry iterm buffer leaf
      set sram [[$iterm getInst] getName]
      set miss [expr {[clock_arrival $sram/[[$iterm getMTerm] getName]] - [clock_arrival [$leaf getName]/Y]}]
      set input [[$buffer findITerm A] getNet]
      if {![dict exists $chosen $sram] || abs($miss) < abs([lindex [dict get $chosen $sram] 1])} {
        dict set chosen $sram [list $input $miss]
      }

      set driver [$input getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach entry $hung {
    lassign $entry iterm buffer leaf
    lassign [dict get $chosen [[$iterm getInst] getName]] input miss
    [$buffer findITerm A] connect $input
    puts "post_cts: [[$iterm getInst] getName] clocked by [$buffer getName] from [$input getName],\
      [format %+.0f $miss] ps against [$leaf getName]"
  }
}

# Combine gate retiming in the slice, and scan reorder at both levels. Both need the
# built tree and run ahead of repair, so that repair sees the final clocks and chain
# order. At the top the reorder takes the top's own chains; those that pass through
# the slices are left as stitched.
if {[[ord::get_db_block] getName] eq "rop_slice"} {
  source [file join [file dirname [info script]] gate_retime.tcl]
}
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets follow the built tree, so the constraints are read again before repair.
# SDC_FILE is gone by this stage, hence ROP_SDC.
set ::clock_tree_built 1
source $::env(ROP_SDC)

estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
