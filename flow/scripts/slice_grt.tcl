# Global route of the slice
# This is the flow's global route step without its incremental routes. With repair
# at global route skipped they change nothing, but each one routes again without
# -allow_congestion and stops on the overflow that the first route leaves to the
# detailed router.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
source [file join [file dirname [info script]] clock_arrivals.tcl]

# clock arrivals of the tree stage, with its estimate of clock wires
set_propagated_clock [all_clocks]
lassign $::env(ROP_CLOCK_WIRE_RC) clock_resistance clock_capacitance
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
estimate_parasitics -placement
set tree_arrivals [save_clock_arrivals]

log_cmd pin_access
log_cmd global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

log_cmd estimate_parasitics -global_routing
compare_clock_arrivals $tree_arrivals "global route"

# Port budgets from the clocks as routed. The tree stage's SDC holds the budgets of
# its own clock estimate, which global route makes 43 ps later at the median (run
# 39), and an SDC that old gave the routed slice's input registers 24 ps of hold that
# sign-off does not see (run 40).
set ::clock_tree_built 1
source $::env(ROP_SDC)

# Clock edits with global-route parasitics (clock_eco.tcl, as in the post-route ECO):
# leaves over the clock slew target split, gates with late enables clocked later.
# The new cells are legalised and their nets routed before any repair. Off in the
# slice's configuration (ROP_GRT_CLOCK): made inside the incremental route, with
# timing read between the edits, the next repair stopped on EST-0104 (inconsistent
# parasitics state), and made before it, as here, the router crashed in addDirtyNet
# while the new cells were legalised (run 45).
if {[info exists ::env(ROP_GRT_CLOCK)] && $::env(ROP_GRT_CLOCK)} {
  source [file join [file dirname [info script]] clock_eco.tcl]
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -allow_congestion
  log_cmd estimate_parasitics -global_routing
  compare_clock_arrivals $tree_arrivals "global route after the clock edits"
}

# Legalisation of the repair's cells. At the top the long nets run over the slices,
# where there are no rows, so their repeaters need a wider search (ROP_GRT_DPL_ARGS).
set dpl_args {}
if {[env_var_exists_and_non_empty ROP_GRT_DPL_ARGS]} {
  set dpl_args $::env(ROP_GRT_DPL_ARGS)
}
# Where the level gives a second search (ROP_GRT_DPL_RETRY_ARGS), a legalisation
# that fails (DPL-0036) runs once more with it. Run 47's top stopped so after hold
# repair at global route, with 81 cells, hold buffers among them, that found no
# site within 120 by 60 um. A second failure stops the step.
proc grt_legalise {dpl_args} {
  if {![catch {log_cmd detailed_placement {*}$dpl_args} message]} {
    return
  }
  if {![env_var_exists_and_non_empty ROP_GRT_DPL_RETRY_ARGS]} {
    error $message
  }
  puts "slice_grt: legalisation failed ($message), again with $::env(ROP_GRT_DPL_RETRY_ARGS)"
  log_cmd detailed_placement {*}$::env(ROP_GRT_DPL_RETRY_ARGS)
}

# Repair of slew, capacitance and fanout with global-route parasitics. Without it
# the routed slice broke the slew limit on 630 pins at SS (run 15, sign-off's
# electrical check), since the last repair_design had run on placement estimates.
# The moved and new cells are legalised and their nets routed again, with
# congestion allowed as in the first route.
if {[info exists ::env(ROP_GRT_REPAIR_DESIGN)] && $::env(ROP_GRT_REPAIR_DESIGN)} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  repair_design_helper
  log_cmd global_route -start_incremental
  grt_legalise $dpl_args
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  log_cmd estimate_parasitics -global_routing
}

# Setup and hold repair with global-route parasitics. The placement estimate had
# the routed lookup stage 600 ps too fast (run 19), so this is the first repair
# that sees the wires the detailed router will build. Setup repair has a cap on its
# moves: in run 23 it swung between -384 and -456 ps on the stage-4 clock gate's
# enable for 550 moves without a gain, and hold repair must still follow.
if {[info exists ::env(ROP_GRT_REPAIR_TIMING)] && $::env(ROP_GRT_REPAIR_TIMING)} {
  set setup_cap {}
  if {[env_var_exists_and_non_empty ROP_GRT_SETUP_MOVES]} {
    set setup_cap [list -max_iterations $::env(ROP_GRT_SETUP_MOVES)]
  }
  repair_timing_helper -setup {*}$setup_cap
  repair_timing_helper -hold
  log_cmd global_route -start_incremental
  grt_legalise $dpl_args
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  log_cmd estimate_parasitics -global_routing
}
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
