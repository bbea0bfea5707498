# Setup repair on the legal placement, then legalise again. What is left afterwards
# is the RTL's to fix, not the placer's.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
global_connect
