# Timing of the routed slice at each corner
# The stock report reads the SPEF once for all corners, which leaves fast-corner hold
# a few ps off sign-off's, so the extraction is read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup wns %7.1f tns %9.1f   hold wns %7.1f tns %9.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]

report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
