# An ECO round's routing, continued in a new session
# flow/eco.tcl saves the routed level and stops when the router left
# violations; here the nets that they name are routed again (see
# eco_reroute_violations), then the round ends as flow/eco.tcl would have:
# antennas, checks, fill.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco_routed.odb 6_final.sdc
file delete $::env(RESULTS_DIR)/eco_reroute

# The level's own layer capacities, which the antenna repair's global
# routing reads
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] global_route_layers.tcl]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
source [file join [file dirname [info script]] eco_route_procs.tcl]

if {![eco_route_violations]} {
  utl::error FLW 1017 "eco: the saved level has no violation to route again"
}
eco_reroute_violations $route_args
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb

source [file join [file dirname [info script]] eco_route_end.tcl]
