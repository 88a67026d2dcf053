# Top steps ahead of global routing

source $::env(FLOW_DIR)/global_route_layers.tcl
source $::env(FLOW_DIR)/macro_ties.tcl
source $::env(FLOW_DIR)/macro_antennas.tcl
tkl_macro_diodes

# Legalize with the level's own reach, since the feeder strip is full beside the tiles' west pins
set legalize {}
if {[info exists ::env(TKL_LEGALIZE_ARGS)]} {
  set legalize $::env(TKL_LEGALIZE_ARGS)
}
detailed_placement {*}$legalize
check_placement -verbose
global_connect

# After 50 rounds the top kept 177 overflow, all in cells that straddle the
# tiles' edges (r33): leave it to the detailed router
source $::env(FLOW_DIR)/global_route_allow.tcl
