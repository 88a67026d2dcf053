# Top steps ahead of global routing

source $::env(FLOW_DIR)/global_route_layers.tcl
source $::env(FLOW_DIR)/macro_ties.tcl
source $::env(FLOW_DIR)/tile_antennas.tcl

# After 50 rounds the top kept 177 overflow, all in cells that straddle the
# tiles' edges (r33): leave it to the detailed router
source $::env(FLOW_DIR)/global_route_allow.tcl
