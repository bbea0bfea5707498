# Post-route ECO: repair with extracted parasitics, then incremental routing
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# extraction of the routed database
# The kit's rules have one corner, so both corners read the same file.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc report_eco {tag} {
  puts "route_eco: $tag"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  set file $::env(REPORTS_DIR)/5_4_eco_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string match "*VIOLATED*" $line]} { incr count }
  }
  close $in
  puts "route_eco: $count slew and capacitance violations ($file)"
}

extract_routed $::env(RESULTS_DIR)/5_4_eco_before.spef
report_eco routed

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

# repair, after the level's own edits (the top's clock root delay)
remove_fillers
if {[info exists ::env(ROP_ECO_PRE_TCL)] && $::env(ROP_ECO_PRE_TCL) ne ""} {
  source $::env(ROP_ECO_PRE_TCL)
}
log_cmd global_route -start_incremental
repair_design_helper
set setup_cap {}
if {[env_var_exists_and_non_empty ROP_GRT_SETUP_MOVES]} {
  set setup_cap [list -max_iterations $::env(ROP_GRT_SETUP_MOVES)]
}
repair_timing_helper -setup {*}$setup_cap
repair_timing_helper -hold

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are taken off, so that the
# incremental global route and the detailed router build them again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}

# nets that a removed buffer left behind
dict for {name names} $nets_of {
  if {[$block findInst $name] ne "NULL"} continue
  incr changed
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set nets $net_name $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route_eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"
log_cmd global_route -end_incremental -allow_congestion

# detailed route of the changed nets, as the flow's step runs it
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$arguments

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed $::env(RESULTS_DIR)/5_4_eco_after.spef
report_eco repaired

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
