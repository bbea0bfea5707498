# Worst setup paths of a placed database, with their logic depth.
# Run through ORFS: ... run RUN_SCRIPT=scripts/worst_paths.tcl ROP_CHECK_ODB=... [ROP_PATHS=N]

set count [expr {[info exists ::env(ROP_PATHS)] ? $::env(ROP_PATHS) : 20}]
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROP_CHECK_ODB)
read_sdc [file rootname $::env(ROP_CHECK_ODB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# as the flow sees it, with scan_en free
puts "flow: [sta::format_time [sta::worst_slack_cmd max] 1] setup, [sta::format_time [sta::worst_slack_cmd min] 1] hold"

# Functional mode as sign-off times it, with scan_en held low. Setup is worst at
# the slow corner, so no corner is named.
set_case_analysis 0 [get_ports scan_en]
report_tns
report_wns
report_worst_slack -min
puts [format "%-8s %-6s %-50s %s" slack levels from to]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  # cell outputs along the path, less the launching register's own
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  if {![[get_property $path startpoint] is_top_level_port]} {
    incr levels -1
  }
  puts [format "%-8.1f %-6d %-50s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
