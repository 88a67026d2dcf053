# Timing repair after the clock tree

# Reread the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(TKL_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
