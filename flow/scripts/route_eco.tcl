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
set dpl_args {}
if {[env_var_exists_and_non_empty ROP_GRT_DPL_ARGS]} {
  set dpl_args $::env(ROP_GRT_DPL_ARGS)
}
detailed_placement {*}$dpl_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The global route gives the nets on new, resized or moved cells new guides. Then
# every signal wire is taken off and the detailed router routes the whole level
# again on its guides: with only the touched nets taken off (run 26), its first pass
# ended with 1.9 million violations against the wires left in place and then stopped
# on an internal error.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
}
dict for {name names} $nets_of {
  if {[$block findInst $name] eq "NULL"} { incr changed }
}
puts "route_eco: $changed cells new, resized, moved or removed"
log_cmd global_route -end_incremental -allow_congestion
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "route_eco: wires of $stripped nets taken off"

# detailed route of the level, as the flow's step runs it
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
