# Top clock tree completion: register groups in step, the ctrl_clk root delay, then
# the SRAM clocks and the repair that every level runs after its tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_pins_of {cells} {
  set pins [dict create]
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Mean, least and greatest clock arrival in ps. The late arrival is the slow
# corner's and the early one the fast corner's.
proc arrivals {pins edge} {
  set values [lmap pin $pins {get_property $pin arrival_${edge}_rise}]
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [expr {$total / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# The clock gate above a net of the tree, as its CLK pin, or nothing when the
# net's tree leads back to the port without a gate.
proc gate_above {net} {
  set key [get_full_name $net]
  if {[dict exists $::gate_of_net $key]} {
    return [dict get $::gate_of_net $key]
  }
  set gate ""
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    } else {
      set input [get_pins -of_objects $cell -filter "direction==input"]
      if {[llength $input] == 1} {
        set gate [gate_above [get_nets -of_objects $input]]
      }
    }
  }
  dict set ::gate_of_net $key $gate
  return $gate
}

# A hardened block's clock latency at the slow corner, the mean over its port
# registers, which write_abstract.tcl puts beside the block's Liberty view. The
# Liberty clock tree path is the block's latest flop: balanced to it, the top's
# registers came about 200 ps after the slices' port registers at FF, and hold
# repair at the tree stage ran out of buffers on 4,452 endpoints (run 54).
proc block_insertion {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} continue
    set latency_file [file rootname $file].clock
    if {[catch {open $latency_file} channel]} {
      utl::error FLW 933 "top_post_cts: no port register latency of $master ($latency_file)"
    }
    set text [read $channel]
    close $channel
    if {![regexp {port_registers \d+ late ([0-9.]+)} $text -> delay]} {
      utl::error FLW 937 "top_post_cts: no latency in $latency_file"
    }
    return $delay
  }
  utl::error FLW 934 "top_post_cts: no slow Liberty view of $master"
}

# registers that launch or capture a path to the other clock, on one side
proc crossing_cells {from to side} {
  set cells [dict create]
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path $side]
    dict set cells [get_full_name $pin] [get_cells -of_objects $pin]
  }
  return [dict values $cells]
}

# Register groups brought into step
# The tree builder leaves the flops behind each clock gate, and those on each
# ungated leaf, at a mean latency of their own. In the first run these ranged
# from 430 to 648 ps at SS, and hold repair then put 7,070 buffers on paths between
# groups. Each group's clock is now delayed ahead of its gate, or ahead of its leaf
# buffer when it has no gate, until its mean arrival meets the latest group's.
# Delaying the gate itself also gives its enable that time back. A slice counts as
# a group at its pin's arrival plus its Liberty insertion delay.
set ::gate_of_net [dict create]
set groups [dict create]
set heads [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne "rop_slice"} continue
    set head $pin
    set insertion [block_insertion [$master getName] [get_property $pin lib_pin_name]]
  } else {
    set net [get_nets -of_objects $pin]
    set head [gate_above $net]
    if {$head eq ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set head [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    }
    set insertion 0.0
  }
  set key [get_full_name $head]
  dict set heads $key $head
  dict lappend groups $key [list $pin $insertion]
}

proc group_mean {members} {
  set total 0.0
  foreach member $members {
    lassign $member pin insertion
    set total [expr {$total + [get_property $pin arrival_max_rise] + $insertion}]
  }
  return [expr {$total / [llength $members]}]
}

# The tree builder's delay chains
# The tree builder balances the top's registers against the slices' pins plus
# their Liberty insertion, which is the slice's latest flop, with chains of
# BUFx12 delay buffers (delaybuf_*) on the branches above the top's registers. On
# run 63's placement (tree-stage slice views) the chains held 189 buffers, 13 of
# them (336 ps at SS) ahead of the register tree's root, the top's groups came at up
# to 846.9 ps and the slices' port registers at 667.6 to 693.0 ps, so that every
# slice was delayed by six buffers of its own to the top's latest group and the
# whole tree stood 154 ps later than the slices needed. Here the chain buffer
# nearest to the latest top group is taken out, one at a time, while that group is
# later than the slices' latest by more than half a buffer and has a chain buffer
# above it. On the same placement 88 buffers came out and the latest top group came
# to 701.4 ps. (A search that ended on any five removals in a row that left the
# latest group as late stopped at 73 buffers and 731.6 ps, with the slices delayed by
# one buffer each and the groups brought into step with 623 buffers against 857.)
proc latest_groups {groups slice_keys} {
  set top 0.0
  set slice 0.0
  dict for {key members} $groups {
    if {[dict exists $slice_keys $key]} {
      set slice [expr {max($slice, [group_mean $members])}]
    } else {
      set top [expr {max($top, [group_mean $members])}]
    }
  }
  return [list $top $slice]
}

# the chain's buffers, from the port down, on the clock path of a top register
proc delay_chain {pin} {
  set chain {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {[string match delaybuf_* [get_full_name $cell]]} {
      set chain [linsert $chain 0 [sta::sta_to_db_inst $cell]]
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    }
    if {[llength $pin] != 1} break
  }
  return $chain
}

proc remove_chain_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set slice_keys [dict create]
dict for {key members} $groups {
  if {[lindex $members 0 1] > 0.0} {
    dict set slice_keys $key 1
  }
}
proc latest_top_group {groups slice_keys} {
  set latest ""
  set mean 0.0
  dict for {key members} $groups {
    if {[dict exists $slice_keys $key]} continue
    set value [group_mean $members]
    if {$latest eq "" || $value > $mean} {
      set latest $key
      set mean $value
    }
  }
  return $latest
}
lassign [latest_groups $groups $slice_keys] top_latest slice_latest
set first_top $top_latest
puts [format "top_post_cts: latest top group %.1f ps, latest slice %.1f ps before the chains are cut" \
  $top_latest $slice_latest]
set removed 0
set stalled 0
set last_key ""
while {$top_latest - $slice_latest > 12.5 && $stalled < 3 && $removed < 300} {
  set key [latest_top_group $groups $slice_keys]
  set chain [delay_chain [lindex [dict get $groups $key] 0 0]]
  if {[llength $chain] == 0} {
    puts "top_post_cts: the latest top group ($key) has no delay buffer above it"
    break
  }
  remove_chain_buffer [lindex $chain end]
  incr removed
  estimate_parasitics -placement
  set before $top_latest
  lassign [latest_groups $groups $slice_keys] top_latest slice_latest
  # a group that stays the latest without coming earlier ends the search
  set stalled [expr {$key eq $last_key && $top_latest >= $before - 1.0 ? $stalled + 1 : 0}]
  set last_key $key
}
if {$removed > 0} {
  detailed_placement
  estimate_parasitics -placement
  lassign [latest_groups $groups $slice_keys] top_latest slice_latest
}
puts [format "top_post_cts: %d delay buffers taken out, latest top group %.1f ps (%.1f before), latest slice %.1f ps" \
  $removed $top_latest $first_top $slice_latest]

set target 0.0
dict for {key members} $groups {
  set target [expr {max($target, [group_mean $members])}]
}

# Two rounds: the first adds the whole buffers that the shortfall surely needs,
# at 25 ps a buffer, the second rounds to the nearest buffer.
set delay_buffers 0
foreach rounding {0.0 0.5} {
  dict for {key members} $groups {
    set count [expr {int(($target - [group_mean $members]) / 25.0 + $rounding)}]
    set head [dict get $heads $key]
    lassign [[sta::sta_to_db_pin $head] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $head \
        -buffer_name clock_step_$delay_buffers -net_name clock_step_$delay_buffers
      set driver [get_pins -of_objects [get_nets -of_objects $head] -filter "direction==output"]
      [sta::sta_to_db_inst [get_cells -of_objects $driver]] setLocation $x $y
      incr delay_buffers
    }
  }
  # Run 49's tree read its delays with the buffers still at their heads, and
  # legalisation then moved some of them up to 27 um.
  detailed_placement
  estimate_parasitics -placement
}
puts "top_post_cts: [dict size $groups] register groups brought to [format %.1f $target] ps with $delay_buffers buffers"

# registers on both sides of the crossing
set core_facing [clock_pins_of [concat \
  [crossing_cells ctrl_clk core_clk endpoint] [crossing_cells core_clk ctrl_clk startpoint]]]
set ctrl_facing [clock_pins_of [concat \
  [crossing_cells ctrl_clk core_clk startpoint] [crossing_cells core_clk ctrl_clk endpoint]]]
puts "top_post_cts: [llength $core_facing] core_clk and [llength $ctrl_facing] ctrl_clk registers at the crossing"
if {[llength $core_facing] == 0 || [llength $ctrl_facing] == 0} {
  utl::error FLW 931 "top_post_cts: no paths between core_clk and ctrl_clk"
}

# ctrl_clk root delay
# Buffers go in at the ctrl_clk port until the mean slow-corner arrival at the
# control registers is closest to the middle of the arrivals at the core registers
# they exchange data with. The first buffer's delay was 17 ps and later ones 25 ps,
# so each round adds half of the estimated count.
proc crossing_gap {core ctrl} {
  lassign [arrivals $core max] core_mean core_least core_greatest
  return [expr {($core_least + $core_greatest) / 2 - [lindex [arrivals $ctrl max] 0]}]
}

set ctrl_port [$block findBTerm ctrl_clk]
set dbu [$block getDbUnitsPerMicron]
set port_box [$ctrl_port getBBox]
set delay_x [$port_box xMin]
set delay_y [expr {[$port_box yMin] - 3 * $dbu}]
set step 15.0
set gap [crossing_gap $core_facing $ctrl_facing]
set added 0
while {$gap > $step / 2 && $added < 40} {
  set count [expr {$added == 0 ? 1 : max(1, int($gap / $step / 2))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$ctrl_port getNet] getName] \
      -buffer_name ctrl_clk_delay_$added
    set buffer [[lindex [[$ctrl_port getNet] getITerms] 0] getInst]
    $buffer setLocation $delay_x $delay_y
    incr added
  }
  estimate_parasitics -placement
  set new_gap [crossing_gap $core_facing $ctrl_facing]
  set step [expr {max(($gap - $new_gap) / $count, 1.0)}]
  set gap $new_gap
}
puts "top_post_cts: $added buffers delay the ctrl_clk root, [format %.1f $gap] ps left to the middle"
detailed_placement

# Hold repair after the tree stopped at the resizer's buffer limit (RSZ-0060), with
# 10,822 buffers in and the worst hold at -35.5 ps, on slice views from the slice's
# tree. The run goes on with the buffers that are in, and sign-off counts the hold
# misses that are left. Most of those misses were scan links between clock leaves;
# with the top's chains reordered along the tree (post_cts.tcl), hold repair on run
# 33's placed top ended with 9,368 buffers and no miss (run 36).
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  if {[catch {flow_repair_timing_helper {*}$args} message]} {
    utl::warn FLW 936 "top_post_cts: repair stopped early: $message"
  }
}

# SRAM clocks, constraints of the built tree and repair, as at every level
source [file join [file dirname [info script]] post_cts.tcl]

foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 932 "top_post_cts: [[$iterm getInst] getName] has no clock"
  }
}

# tree figures
set slices {}
set srams {}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [$inst getName] 1
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lappend slices [get_cells [$inst getName]]
  } else {
    lappend srams [get_cells [$inst getName]]
  }
}
set top_flops {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend top_flops $pin
  }
}
estimate_parasitics -placement
puts [format "%-36s %-6s %8s %8s %8s" "clock arrival (ps)" corner mean least greatest]
foreach {label pins} [list \
  "core_clk at the slices' pins" [clock_pins_of $slices] \
  "core_clk at the top's flops" $top_flops \
  "core_clk at the L2 SRAMs" [clock_pins_of $srams] \
  "core_clk at the crossing" $core_facing \
  "ctrl_clk at the crossing" $ctrl_facing] {
  foreach {corner edge} {slow max fast min} {
    puts [format "%-36s %-6s %8.1f %8.1f %8.1f" $label $corner {*}[arrivals $pins $edge]]
  }
}
foreach {corner edge} {slow max fast min} {
  lassign [arrivals $core_facing $edge] core_mean core_least core_greatest
  lassign [arrivals $ctrl_facing $edge] ctrl_mean ctrl_least ctrl_greatest
  set skew [expr {max($core_greatest - $ctrl_least, $ctrl_greatest - $core_least)}]
  puts [format "top_post_cts: skew between core_clk and ctrl_clk registers at the crossing, %s: %.1f ps" \
    $corner $skew]
}
