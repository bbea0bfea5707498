# Post-route ECO: repair with extracted parasitics, then incremental routing
#
# It runs in two rounds, each with its own route (ROP_ECO_ROUND). The setup round
# (5_4_eco, from the routed database) makes the level's clock edits and repairs
# slew, capacitance and setup; the hold round (5_5_eco, from the setup round's
# database) repairs hold alone, on the setup round's routed and extracted wires.
# In one round, as up to run 53, hold repair followed setup repair in the same
# session, where the nets that setup repair and the clock edits had changed had no
# parasitics (EST-0027, wire load models): run 53's ECO repaired setup to -36.7 ps
# in its own view, then found 1,395 endpoints under hold and put in 999 buffers;
# routed and extracted, the slice read -138.2 ps against -122.6 ps before the ECO,
# and its worst path (the residency tag SRAM's read data into u_lookup.stage4_data)
# ran through two of those buffers, 70 ps, where it shares a net with a hold path
# from the port register u_queue.input_quad (runs/closure_eighth.rst).
utl::set_metrics_stage "eco__{}"
set ::eco_scripts [file dirname [file normalize [info script]]]
set round $::env(ROP_ECO_ROUND)
if {$round eq "setup"} {
  set input_db 5_3_fillcell.odb
  set input_sdc 5_1_grt.sdc
  set stem 5_4_eco
} elseif {$round eq "hold"} {
  set input_db 5_4_eco.odb
  set input_sdc 5_4_eco.sdc
  set stem 5_5_eco
} else {
  error "route_eco: ROP_ECO_ROUND is '$round', not setup or hold"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input_db $input_sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Extraction of the routed database, in a session of its own (eco_extract.tcl),
# whose parasitics this session reads for every corner.
proc extract_routed {db sdc tag} {
  set spef $::env(RESULTS_DIR)/$tag.spef
  set log $::env(LOG_DIR)/${tag}_extract.log
  set ::env(ROP_ECO_EXTRACT_DB) $db
  set ::env(ROP_ECO_EXTRACT_SDC) $sdc
  set ::env(ROP_ECO_EXTRACT_SPEF) $spef
  set ::env(ROP_ECO_EXTRACT_TAG) $tag
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
                 $::eco_scripts/eco_extract.tcl > $log 2>@1} message]} {
    error "route_eco: extraction of $db failed ($log): $message"
  }
  set in [open $log]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(route_eco:|worst slack|tns)} $line]} { puts $line }
  }
  close $in
  return $spef
}

# The hold round's database is the setup round's output, whose extraction that round
# wrote as its last step.
if {$round eq "setup"} {
  set spef [extract_routed $input_db $input_sdc ${stem}_routed]
} else {
  set spef $::env(RESULTS_DIR)/5_4_eco_repaired.spef
  if {![file exists $spef]} {
    error "route_eco: the setup round's extraction $spef is missing"
  }
}
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Port budgets follow the routed clocks, as in sign-off. The SDC loaded here carries
# the budgets of an earlier stage's clocks, and with it the ECO read +6.3 ps of hold
# where sign-off read -15.6 ps on the same database (run 40).
set ::clock_tree_built 1
source $::env(ROP_SDC)

# cells as they stand, to find what the repair changes
set before {}
set nets_of {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
  if {$names ne {}} { dict set nets_of [$inst getName] $names }
}

# repair, after the level's own edits in the setup round: ROP_ECO_PRE_TCL (the top's
# clock root delay) before the incremental route starts, since a timing update on a
# clock net that it has changed stops the incremental route (GRT-0703, run 74), and
# ROP_ECO_REPAIR_TCL (the top's long wires) after it, so that the nets that it
# changes get new guides
remove_fillers
if {$round eq "setup" && [info exists ::env(ROP_ECO_PRE_TCL)] && $::env(ROP_ECO_PRE_TCL) ne ""} {
  source $::env(ROP_ECO_PRE_TCL)
}
# The repairs reroute their nets incrementally, and in a congested level that
# reroute overflows. Run 71's hold round stopped there (GRT-0232), so overflow is
# allowed as in the end of the incremental route, and the detailed route takes it.
log_cmd global_route -start_incremental -allow_congestion
if {$round eq "setup"} {
  if {[info exists ::env(ROP_ECO_REPAIR_TCL)] && $::env(ROP_ECO_REPAIR_TCL) ne ""} {
    source $::env(ROP_ECO_REPAIR_TCL)
  }
  # the clock edits of the routed level (clock_eco.tcl), where the level asks for them
  if {[info exists ::env(ROP_ECO_CLOCK)] && $::env(ROP_ECO_CLOCK)} {
    source $::eco_scripts/clock_eco.tcl
  }
  repair_design_helper
  set setup_cap {}
  if {[env_var_exists_and_non_empty ROP_GRT_SETUP_MOVES]} {
    set setup_cap [list -max_iterations $::env(ROP_GRT_SETUP_MOVES)]
  }
  repair_timing_helper -setup {*}$setup_cap
} else {
  repair_timing_helper -hold
}

# Only new and resized cells move in legalisation. The rest are locked around it
# and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set dpl_args {}
if {[env_var_exists_and_non_empty ROP_GRT_DPL_ARGS]} {
  set dpl_args $::env(ROP_GRT_DPL_ARGS)
}
detailed_placement {*}$dpl_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The global route gives the nets on new, resized or moved cells new guides, and
# only those nets lose their wires. (Run 26 routed the whole level again, because
# its first try with only the touched nets taken off ended its first pass with 1.9
# million violations; that session had extracted its own database, which damages
# the wires left in place, see eco_extract.tcl.)
set changed 0
set touched [dict create]
set moved_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    lappend moved_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
dict for {name names} $nets_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr changed
    foreach net $names { dict set touched $net 1 }
    continue
  }
  # a cell left in place whose pins moved to other nets (clock_eco.tcl's leaf splits
  # and gate delays): the nets on both sides lose their wires
  set now {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend now [$net getName] }
  }
  if {$now ne $names} {
    foreach net [concat $names $now] { dict set touched $net 1 }
  }
}
puts "route_eco: $changed cells new, resized, moved or removed"

# Nets of the cells beside a changed one
# The detailed router stopped on pins of untouched cells beside new or resized ones
# (DRT-1231, each time a scan flop's enable, on the slices of runs 19, 42 and 53 and
# twice in run 59), and after a second stop and restart in one session its route of
# run 53's slice kept 10,420 violations to its last pass (run 59). The nets of every
# cell within 0.5 um of a changed one lose their wires as well, so that the router
# finds new access to those pins.
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set bin [expr {4 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach box $moved_boxes {
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x_low / $bin}]} {$bx <= $x_high / $bin} {incr bx} {
    for {set by [expr {$y_low / $bin}]} {$by <= $y_high / $bin} {incr by} {
      dict lappend bins $bx,$by [list $x_low $y_low $x_high $y_high]
    }
  }
}
set beside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set areas {}
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      if {[dict exists $bins $bx,$by]} { lappend areas {*}[dict get $bins $bx,$by] }
    }
  }
  foreach area $areas {
    lassign $area x_low y_low x_high y_high
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
    incr beside
    break
  }
}
puts "route_eco: $beside cells beside them, changed ones included"
log_cmd global_route -end_incremental -allow_congestion
proc strip_wires {block names} {
  set stripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  return $stripped
}
# (On run 19's slice the incremental global route had already taken the wires off
# all 1,700 cells' nets.)
puts "route_eco: [dict size $touched] touched nets, wires of [strip_wires $block [dict keys $touched]] taken off here"

# Detailed route, in a session of its own (eco_droute.tcl) for each try. It can stop
# on a pin that the wires left in place leave without access (DRT-1231), on an
# untouched cell beside a changed one (runs 19, 42, 53, 59 and 61). Up to run 61 the
# named pin's net lost its wires and the route started again in the same session,
# and each route that ran after such a stop in its session ended far from clean:
# run 42's whole-level route left 848 violations, run 59's setup round held at
# 10,420 after two restarts, and run 61's hold round had not ended after two; the
# routes that ran first in their session ended with 7 to 31. Now the named pin's net
# loses its wires here, the database is written again, and a new session routes it,
# up to six times. Only then is every signal wire taken off and the level routed
# again on its guides.
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
set route_db ${stem}_groute.odb
set ::env(ROP_ECO_ROUTE_DB) $route_db
set ::env(ROP_ECO_ROUTE_SDC) $stem.sdc
set ::env(ROP_ECO_ROUTE_STEM) $stem
set ::env(ROP_ECO_ROUTE_OUT) $stem.odb
file delete -force $::env(RESULTS_DIR)/$stem.odb
proc route_session {route_db attempt} {
  orfs_write_db $::env(RESULTS_DIR)/$route_db
  set log $::env(LOG_DIR)/$::env(ROP_ECO_ROUTE_STEM)_route_$attempt.log
  set status [catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
                       $::eco_scripts/eco_droute.tcl > $log 2>@1} message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^(route_eco:|\[INFO DRT-0199\]|\[ERROR)} $line]} { puts $line }
  }
  if {$status == 0 && [file exists $::env(RESULTS_DIR)/$::env(ROP_ECO_ROUTE_OUT)]} {
    return [list 1 $text]
  }
  puts "route_eco: route session $attempt stopped ($log)"
  return [list 0 $text]
}
set routed 0
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  lassign [route_session $route_db $attempt] routed text
  if {$routed} break
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]
      && ![regexp {No access point for (\S+)/(\S+) } $text -> inst_name pin_name]} {
    puts "route_eco: the route stopped on no pin without access"
    break
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    puts "route_eco: detailed route stopped at $inst_name/$pin_name, not found here"
    break
  }
  puts "route_eco: no access to $inst_name/$pin_name, wires of [$net getName] taken off ([strip_wires $block [list [$net getName]]])"
}
if {!$routed} {
  puts "route_eco: the whole level is routed again"
  set names {}
  foreach net [$block getNets] { lappend names [$net getName] }
  puts "route_eco: wires of [strip_wires $block $names] nets taken off"
  lassign [route_session $route_db all] routed text
  if {!$routed} {
    error "route_eco: the route of the whole level stopped as well"
  }
}


# the repaired level, extracted in a session of its own
extract_routed $stem.odb $stem.sdc ${stem}_repaired
