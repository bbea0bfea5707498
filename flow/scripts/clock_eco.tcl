# Clock edits of the post-route ECO, on the routed slice with extracted parasitics
#
# Sourced by slice_grt.tcl after the global route and by route_eco.tcl on the routed
# level, before their repairs, so that the repairs see the edited clocks and the
# router gives the edited nets new guides. Four edits, each found from the timing
# that the stage reads (global-route or extracted parasitics):
#
# 1. Clock slew. The global router routes a net that drives register clock pins as a
#    signal, on M2 to M5, so a leaf that the tree builder sized for M5 can come out
#    long and resistive. In the release slice (run 32) a stage-5 leaf buffer drove 12
#    flops through 42.5 fF with a slew of 19.6 ps at its output and 186.1 ps at its
#    far flop, at TT, where the limit is 60 ps. A leaf whose worst clock pin is over
#    ROP_ECO_CLOCK_SLEW at the slow corner is split by location: copies of its driver
#    (a buffer or a clock gate, with the same inputs) stand at the centres of the far
#    groups of its sinks, so the sinks keep the number of levels they had.
#
# 2. Gate timing. A clock gate's enable is captured at the gate's clock pin, which
#    comes before the gate's flops, so the enable has less of the cycle than a
#    flop's data. A gate whose enable misses setup becomes the SLVT ICGx5, which
#    wants the least setup on its enable. In run 40 the combine buffer's address and
#    mask gates missed setup on their enables by up to 86 ps while their flops' own
#    paths had 50 to 500 ps to spare on both sides. Such a gate, with its flops, is
#    clocked later by buffers ahead of its clock pin: by half the difference between
#    the setup slack of the paths that its flops launch and the worst of its enable
#    and of the paths that its flops capture, at most what it needs, and within the
#    hold slack of its enable less a margin, and of its flops' inputs plus 30 ps that
#    the hold repair is left to add on paths with setup to spare. Gates with port
#    registers are left alone, since sign-off holds port registers to their mean
#    clock arrival.
#
# 3. Port registers. Gates whose port registers come late against the mean of all
#    port registers take their clock from one level further up, and late port
#    registers on the ungated tree move to an earlier leaf nearby.
#
# 4. SRAMs. An SRAM whose read data miss setup, with time to spare on its inputs,
#    takes its clock from one level further up.

global ce_block ce_ports
set ce_block [ord::get_db_block]
set ce_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ce_slew_limit [expr {[info exists ::env(ROP_ECO_CLOCK_SLEW)] ? $::env(ROP_ECO_CLOCK_SLEW) : 55.0}]
set ce_hold_margin 10.0
set ce_input_hold_repair 30.0
set ce_step 24.0

proc ce_pin {inst pin} {
  return [sta::find_pin "[$inst getName]/$pin"]
}

proc ce_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Flops below a clock gate, through buffers
proc ce_gate_flops {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set flops {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[ce_is_flop $inst]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc ce_worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value < $worst} { set worst $value }
  }
  return $worst
}

# ---------------------------------------------------------------------------------
# 1. leaves over the clock slew target
set ce_split 0
set ce_copies 0
foreach net [$ce_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![ce_is_flop [$iterm getInst]]} continue
    lappend sinks $iterm
    set slew [get_property [ce_pin [$iterm getInst] [[$iterm getMTerm] getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $ce_slew_limit || [llength $sinks] < 4} continue
  set groups [expr {$worst < 2 * $ce_slew_limit ? 2 : ($worst < 3 * $ce_slew_limit ? 3 : 4)}]
  set groups [expr {min($groups, [llength $sinks] / 2)}]

  # sinks sorted along the wider side of their box, cut into equal groups; the
  # driver keeps the group nearest to it
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set driver_at [lindex [$inst getLocation] $axis]
  set cuts {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
    set sum 0
    foreach member $members { incr sum [lindex $member $axis] }
    lappend cuts [list [expr {abs($sum / [llength $members] - $driver_at)}] $members]
  }
  set cuts [lsort -integer -index 0 $cuts]
  foreach cut [lrange $cuts 1 end] {
    set members [lindex $cut 1]
    set copy [odb::dbInst_create $ce_block [$inst getMaster] ce_clock_copy_$ce_copies]
    set copy_net [odb::dbNet_create $ce_block ce_clock_copy_net_$ce_copies]
    $copy_net setSigType CLOCK
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        [$copy findITerm [[$pin getMTerm] getName]] connect $copy_net
      } elseif {[$pin getNet] ne "NULL" && [$pin isInputSignal]} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr ce_copies
  }
  incr ce_split
  puts [format "clock_eco: %s (%s) %.1f ps at its worst flop, %d sinks in %d groups" \
    [$net getName] $master $worst [llength $sinks] $groups]
}
puts "clock_eco: $ce_split leaves split, $ce_copies driver copies"
# The timer's worst slack is not always brought up to date after netlist edits made
# through the database (on run 40's slice it read -1007.8 ps where no path had
# worse than -87.7 ps), so its delays are invalidated after each edit.
sta::delays_invalid

# ---------------------------------------------------------------------------------
# 2. clock gates clocked later
# port registers: flops whose data input an input port reaches, or that reach an
# output port, through logic only (the scan enable and scan data pins do not count)
set ce_ports {}
set ce_seen {}
set ce_nets {}
foreach bterm [$ce_block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend ce_nets [$bterm getNet]
  }
}
for {set index 0} {$index < [llength $ce_nets]} {incr index} {
  foreach iterm [[lindex $ce_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[ce_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { dict set ce_ports [$inst getName] 1 }
      continue
    }
    if {[dict exists $ce_seen [$inst getName]]} continue
    dict set ce_seen [$inst getName] 1
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend ce_nets [$pin getNet] }
      }
    }
  }
}
set ce_seen {}
set ce_nets {}
foreach bterm [$ce_block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend ce_nets [$bterm getNet] }
}
for {set index 0} {$index < [llength $ce_nets]} {incr index} {
  set driver [[lindex $ce_nets $index] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $ce_seen [$inst getName]]} continue
  dict set ce_seen [$inst getName] 1
  set master [$inst getMaster]
  if {[ce_is_flop $inst]} {
    dict set ce_ports [$inst getName] 1
  } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        lappend ce_nets [$pin getNet]
      }
    }
  }
}
puts "clock_eco: [dict size $ce_ports] port registers"

# A gate whose enable misses setup becomes an SLVT ICGx5, which wants about 43 ps of
# setup on its enable at SS where the release slice's stage-4 ICGx1 wanted 74.7 ps
# (run 40). DONT_USE_CELLS keeps the resizer off clock gates, so the swap is made here.
set ce_strong [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set ce_swapped 0
foreach gate [$ce_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getMaster] eq $ce_strong} continue
  if {[get_property [ce_pin $gate ENA] slack_max] >= 0} continue
  if {![$gate swapMaster $ce_strong]} {
    utl::error FLW 961 "clock_eco: [$gate getName] cannot become ICGx5_ASAP7_75t_SL"
  }
  incr ce_swapped
}
puts "clock_eco: $ce_swapped clock gates with late enables made ICGx5_ASAP7_75t_SL"
sta::delays_invalid

set ce_plan {}
foreach gate [$ce_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set flops [ce_gate_flops $gate]
  if {![llength $flops]} continue
  set ported 0
  set inputs {}
  set outputs {}
  foreach flop $flops {
    if {[dict exists $ce_ports [$flop getName]]} { set ported 1 }
    lappend inputs [ce_pin $flop D]
    set output [ce_pin $flop QN]
    if {$output eq "NULL"} { set output [ce_pin $flop Q] }
    lappend outputs $output
  }
  set enable [ce_pin $gate ENA]
  set capture [expr {min([get_property $enable slack_max], [ce_worst $inputs slack_max])}]
  set launch [ce_worst $outputs slack_max]
  set enable_hold [get_property $enable slack_min]
  set input_hold [ce_worst $inputs slack_min]
  if {$capture >= 5.0} continue
  set shift [expr {min(($launch - $capture) / 2.0, 10.0 - $capture, $enable_hold - $ce_hold_margin,
                       $input_hold + $ce_input_hold_repair)}]
  set buffers [expr {int($shift / $ce_step + 0.25)}]
  set buffers [expr {min($buffers, 5)}]
  puts [format "clock_eco: %s capture %.1f launch %.1f hold %.1f (enable) %.1f (flops) ps%s, %d buffers" \
    [$gate getName] $capture $launch $enable_hold $input_hold [expr {$ported ? ", port registers" : ""}] \
    [expr {$ported ? 0 : max($buffers, 0)}]]
  if {$ported || $buffers < 1} continue
  lappend ce_plan [list $gate $buffers]
}

set ce_added 0
foreach entry $ce_plan {
  lassign $entry gate buffers
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $buffers} {incr index} {
    set above [$clock_pin getNet]
    set buffer [odb::dbInst_create $ce_block $ce_buffer ce_gate_delay_$ce_added]
    set net [odb::dbNet_create $ce_block ce_gate_delay_net_$ce_added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ce_added
  }
}
puts "clock_eco: [llength $ce_plan] clock gates clocked later, $ce_added buffers"
sta::delays_invalid

# ---------------------------------------------------------------------------------
# 3. late port registers clocked earlier
# Sign-off holds every port register to within 46.9 ps of their mean clock arrival.
# In the release slice the queue's input registers, behind their own gate, came out
# 46 to 66 ps after the mean, and their input paths missed hold by 15.6 ps (run 40).
# A gate whose port registers' mean arrival is more than ROP_ECO_PORT_LATE after the
# mean of all port registers takes its clock from the input of the buffer that
# drives its clock pin, one level a round, while that leaves the paths that its
# flops launch and capture with setup to spare. Hold on those paths is left to the
# hold repair that follows.
set ce_port_late [expr {[info exists ::env(ROP_ECO_PORT_LATE)] ? $::env(ROP_ECO_PORT_LATE) : 25.0}]
proc ce_port_mean {} {
  set sum 0.0
  set count 0
  dict for {name unused} $::ce_ports {
    set inst [$::ce_block findInst $name]
    set arrival [get_property [ce_pin $inst CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}
set ce_hops 0
for {set round 0} {$round < 3} {incr round} {
  set mean [ce_port_mean]
  set moved 0
  foreach gate [$ce_block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set flops [ce_gate_flops $gate]
    set ported {}
    set inputs {}
    set outputs {}
    foreach flop $flops {
      if {[dict exists $ce_ports [$flop getName]]} { lappend ported $flop }
      lappend inputs [ce_pin $flop D]
      set output [ce_pin $flop QN]
      if {$output eq "NULL"} { set output [ce_pin $flop Q] }
      lappend outputs $output
    }
    if {![llength $ported]} continue
    set sum 0.0
    foreach flop $ported { set sum [expr {$sum + [get_property [ce_pin $flop CLK] arrival_max_rise]}] }
    set late [expr {$sum / [llength $ported] - $mean}]
    if {$late <= $ce_port_late} continue
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} continue
    set step [expr {[get_property [ce_pin [$driver getInst] Y] arrival_max_rise] -
                    [get_property [ce_pin [$driver getInst] A] arrival_max_rise]}]
    set capture [expr {min([get_property [ce_pin $gate ENA] slack_max], [ce_worst $inputs slack_max])}]
    if {$capture - $step < 10.0} {
      puts [format "clock_eco: %s port registers %.1f ps late, one level up would leave %.1f ps of setup" \
        [$gate getName] $late [expr {$capture - $step}]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
    incr ce_hops
    puts [format "clock_eco: %s port registers %.1f ps late, clocked from %s (%.1f ps earlier)" \
      [$gate getName] $late [$upper getName] $step]
  }
  sta::delays_invalid
  if {!$moved} break
}
puts [format "clock_eco: %d levels taken out above gates of port registers, port registers' mean %.1f ps" \
  $ce_hops [ce_port_mean]]

# A late port register on the ungated tree moves to the nearest ungated leaf, within
# 50 um, whose buffer output comes between 40 ps before and 10 ps after the mean.
# In the release slice the reset register was 66.6 ps after the mean.
proc ce_ungated {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set mean [ce_port_mean]
set ce_leaves {}
foreach net [$ce_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [ce_is_flop [$iterm getInst]]} { incr flops }
  }
  if {!$flops || ![ce_ungated $net]} continue
  set arrival [get_property [ce_pin [$driver getInst] Y] arrival_max_rise]
  if {$arrival < $mean - 40.0 || $arrival > $mean + 10.0} continue
  lappend ce_leaves [list $net {*}[[$driver getInst] getLocation]]
}
set micron [$ce_block getDbUnitsPerMicron]
set ce_moved 0
# Each leaf takes at most ROP_ECO_CLOCK_LEAF_ADD moved registers (4 unless set): in
# run 48 145 late port registers (127 of them translation LRU bits) went to one leaf, which came
# 143 ps after the mean with a clock slew of 270.8 ps at TT.
set ce_leaf_add [expr {[info exists ::env(ROP_ECO_CLOCK_LEAF_ADD)] ? $::env(ROP_ECO_CLOCK_LEAF_ADD) : 4}]
set ce_added [dict create]
dict for {name unused} $ce_ports {
  set flop [$ce_block findInst $name]
  set clock_pin [$flop findITerm CLK]
  set late [expr {[get_property [ce_pin $flop CLK] arrival_max_rise] - $mean}]
  if {$late <= 35.0 || ![ce_ungated [$clock_pin getNet]]} continue
  lassign [$flop getLocation] x y
  set best {}
  set distance [expr {50 * $micron}]
  foreach leaf $ce_leaves {
    lassign $leaf net leaf_x leaf_y
    if {[dict exists $ce_added [$net getName]] && [dict get $ce_added [$net getName]] >= $ce_leaf_add} continue
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    puts [format "clock_eco: %s %.1f ps after the port registers' mean, no leaf near it with room" $name $late]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr ce_added [$best getName]
  incr ce_moved
  puts [format "clock_eco: %s %.1f ps after the port registers' mean, moved to %s (%.1f um)" \
    $name $late [$best getName] [expr {double($distance) / $micron}]]
}
sta::delays_invalid
puts [format "clock_eco: %d port registers moved to earlier leaves, port registers' mean %.1f ps" \
  $ce_moved [ce_port_mean]]
report_worst_slack -max -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------------
# 4. SRAMs whose read paths miss setup clocked earlier
# The lookup's stage-4 gate takes its enable from the tag compare on the lookup
# SRAMs' read data, the latest path in the release slice (-87.7 ps in run 40). Each
# SRAM has a clock buffer of its own (post_cts.tcl). Where the SRAM's read data miss
# setup and its inputs have the time to spare, that buffer takes its input from one
# level further up the tree, a level a round, up to two levels.
set ce_sram_hops 0
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  foreach macro [$ce_block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set inputs {}
    set outputs {}
    set clock_pin NULL
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [ce_pin $macro [[$iterm getMTerm] getName]]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [ce_pin $macro [[$iterm getMTerm] getName]]
      }
    }
    if {$clock_pin eq "NULL" || ![llength $outputs]} continue
    set read [ce_worst $outputs slack_max]
    if {$read >= 0} continue
    set write [ce_worst $inputs slack_max]
    set buffer [[$clock_pin getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![regexp {^BUF} [[[$buffer getInst] getMaster] getName]]} continue
    set input [[$buffer getInst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} continue
    set step [expr {[get_property [ce_pin [$driver getInst] Y] arrival_max_rise] -
                    [get_property [ce_pin [$driver getInst] A] arrival_max_rise]}]
    if {$write - $step < 10.0} {
      puts [format "clock_eco: %s read %.1f ps, inputs %.1f ps, a level up (%.1f ps) would leave too little" \
        [$macro getName] $read $write $step]
      continue
    }
    $input disconnect
    $input connect $upper
    incr moved
    incr ce_sram_hops
    puts [format "clock_eco: %s read %.1f ps, inputs %.1f ps, clocked from %s (%.1f ps earlier)" \
      [$macro getName] $read $write [$upper getName] $step]
  }
  sta::delays_invalid
  if {!$moved} break
}
puts "clock_eco: $ce_sram_hops levels taken out above SRAM clock buffers"
report_worst_slack -max -digits 1
report_tns -digits 1

