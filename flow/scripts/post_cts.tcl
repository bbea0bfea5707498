# Port budgets follow the built tree, so the constraints are read again before repair.
# SDC_FILE is gone by this stage, hence ROP_SDC.
set ::clock_tree_built 1
source $::env(ROP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
