# Extraction for the post-route ECO (route_eco.tcl), in a session of its own.
# Extraction rewrites the routed wires of the database it runs on: on run 19's
# routed slice the written DEF kept 610 of its 71,427 patch rectangles, and the
# database that the ECO wrote after extracting in its own session had 15,835
# Min_Area findings on M2 in sign-off's routing check (run 26). So the ECO never
# extracts its own database: this session loads ROP_ECO_EXTRACT_DB, writes
# ROP_ECO_EXTRACT_SPEF and reports timing and electrical violations under the tag
# ROP_ECO_EXTRACT_TAG (the round's stem and what is extracted, 5_4_eco_routed for
# example), and writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROP_ECO_EXTRACT_DB) $::env(ROP_ECO_EXTRACT_SDC)
set_propagated_clock [all_clocks]
set tag $::env(ROP_ECO_EXTRACT_TAG)
set spef $::env(ROP_ECO_EXTRACT_SPEF)

# The kit's rules have one corner, so every corner reads the same file.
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

# port budgets from the routed clocks, as in route_eco.tcl
set ::clock_tree_built 1
source $::env(ROP_SDC)

puts "route_eco: $tag"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set file $::env(REPORTS_DIR)/$tag.rpt
report_check_types -max_slew -max_capacitance -violators > $file
set count 0
set in [open $file]
foreach line [split [read $in] "\n"] {
  if {[string match "*VIOLATED*" $line]} { incr count }
}
close $in
puts "route_eco: $count slew and capacitance violations ($file)"
