# Clock gates with late enables: flops close under a stronger gate, delay moved above it

# The tree builder gives each combine gate a small tree of its own (an ICGx1 and two
# or three levels of BUFx12), so the gate is clocked about 90 ps ahead of its flops
# and its enable loses that much setup. Here the tree below the gate is rebuilt with
# at most one level, the gate becomes an SLVT ICGx5, and BUFx12 cells above
# the gate bring the flops back to the arrival they had. The gate is then clocked
# later by about the delay that the tree had below it. The age queue gates are
# included because they limit setup once the entry gates are retimed. The lookup's
# stage-4 and stage-5 gates, with about 190 flops each across the lookup, are not:
# retimed, their single level of leaf buffers on the gate's own 90 um net came out up
# to 182 ps later than the tree at global route, and the hold repair that followed
# left setup at -179.9 ps where run 32 had -96.4 ps (run 42).
set retimed_patterns {
  u_combine.g_entry*.u_addr_gate.u_icg
  u_combine.g_entry*.u_mask_gate.u_icg
  u_combine.g_bank*.u_age.u_slots_gate.u_icg
}

# A gate drives up to 16 flops itself. Larger groups are split by location under
# BUFx12 cells of up to 17 flops each, because an ICGx5 on the 33 address flops gave
# 71 ps of clock slew at the typical corner, over the 60 ps that sign-off allows.
set direct_flops 16
set group_flops 17

# DONT_USE_CELLS keeps the resizer off every ICG, so the masters are swapped here and
# never again by repair. A gate that drives its 16 flops itself is an ICGx5, since
# with an ICGx4 the routed mask gates' flops saw up to 80 ps of clock slew at SS
# (run 32) against sign-off's 60 ps at TT. The stronger ICGx8DC wants 28 ps more
# setup on its enable at SS, and the mask gates' enables are among the latest paths.
set direct_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set buffered_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set block [ord::get_db_block]
estimate_parasitics -placement
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]

# Tree below a gate output: its buffers, the dummy loads the tree builder left, and
# the clock pins it ends on
proc gate_tree {net} {
  set nets [list $net]
  set buffers {}
  set dummies {}
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {[regexp {^(BUF|INV|CKINV)} $master] && ($output eq "NULL" || [llength [$output getITerms]] == 1)} {
        lappend dummies $inst
      } elseif {[regexp {^BUF} $master]} {
        lappend buffers $inst
        lappend nets $output
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $dummies $sinks [lrange $nets 1 end]]
}

proc gate_clock_arrivals {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc gate_average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# gates and the arrival to restore
set retimed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set matched 0
  foreach pattern $retimed_patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} continue
  set output [[$inst findITerm GCLK] getNet]
  lassign [gate_tree $output] buffers dummies sinks nets
  if {![llength $sinks]} continue
  lappend retimed [list $inst $output $buffers $dummies $sinks $nets [gate_clock_arrivals $sinks]]
}
if {![llength $retimed]} {
  utl::error FLW 951 "gate_retime: no gate matches $retimed_patterns"
}

# tree below each gate rebuilt, gate swapped
set removed_buffers 0
set removed_dummies 0
set leaf_buffers 0
foreach entry $retimed {
  lassign $entry inst output buffers dummies sinks nets
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach cell [concat $buffers $dummies] {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr removed_buffers [llength $buffers]
  incr removed_dummies [llength $dummies]

  if {[llength $sinks] <= $direct_flops} {
    foreach iterm $sinks {
      $iterm connect $output
    }
    set master $direct_gate
  } else {
    # groups along the wider side of the flops' box
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend keyed [list $x $y $iterm]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed [lsort -integer -index $axis $keyed]
    set groups [expr {([llength $sinks] + $group_flops - 1) / $group_flops}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master gate_leaf_buffer_$leaf_buffers]
      set net [odb::dbNet_create $block gate_leaf_$leaf_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr leaf_buffers
    }
    set master $buffered_gate
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 953 "gate_retime: [$inst getName] cannot become [$master getName]"
  }
}

# BUFx12 cells above each gate, one a round, until the mean arrival of its flops is
# within half a buffer of the old one. A buffer is taken as 15 ps until the first
# one above the gate is measured.
set added 0
set newest {}
set buffer_delay {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  dict for {inst buffer} $newest {
    set name [$buffer getName]
    dict set buffer_delay $inst [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                                       [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  set short {}
  foreach entry $retimed {
    lassign $entry inst output buffers dummies sinks nets before
    set step [expr {[dict exists $buffer_delay $inst] ? [dict get $buffer_delay $inst] : 15.0}]
    if {[gate_average [gate_clock_arrivals $sinks]] < [gate_average $before] - $step / 2} {
      lappend short $inst
    }
  }
  if {![llength $short]} break

  foreach inst $short {
    set clock_pin [$inst findITerm CLK]
    set above [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master gate_clock_buffer_$added]
    set net [odb::dbNet_create $block gate_clock_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set newest $inst $buffer
    incr added
  }
}
detailed_placement
estimate_parasitics -placement

# results, and no slew or capacitance miss left on the changed clock nets
set changes {}
foreach entry $retimed {
  lassign $entry inst output buffers dummies sinks nets before
  foreach old $before new [gate_clock_arrivals $sinks] {
    lappend changes [expr {$new - $old}]
  }
}
set changes [lsort -real $changes]
puts "gate_retime: [llength $retimed] gates, $removed_buffers tree buffers and $removed_dummies dummy loads removed,\
  $leaf_buffers BUFx12 placed below and $added above"
puts [format "gate_retime: flop clocks %+.1f to %+.1f ps against before, %+.1f ps on average" \
  [lindex $changes 0] [lindex $changes end] [gate_average $changes]]
if {[sta::max_slew_violation_count] > $slew_misses || [sta::max_capacitance_violation_count] > $capacitance_misses} {
  report_check_types -max_slew -max_capacitance -violators
  utl::error FLW 954 "gate_retime: the change left new slew or capacitance misses"
}
