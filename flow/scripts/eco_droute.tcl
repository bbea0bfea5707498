# Detailed route of the post-route ECO (route_eco.tcl), in a session of its own.
# It loads ROP_ECO_ROUTE_DB (the repaired level with its new guides, the touched
# nets without wires), routes it, places the fill cells, connects the supplies and
# writes ROP_ECO_ROUTE_OUT. It ends with an error when the route stops, for
# example on a pin without access (DRT-1231), and route_eco.tcl then starts a new
# session on a database with that pin's net taken off as well.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROP_ECO_ROUTE_DB) $::env(ROP_ECO_ROUTE_SDC)
set stem $::env(ROP_ECO_ROUTE_STEM)
set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$arguments
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ROP_ECO_ROUTE_OUT)
puts "route_eco: routed and written to $::env(ROP_ECO_ROUTE_OUT)"
