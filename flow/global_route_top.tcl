# Top steps ahead of global routing

source $::env(FLOW_DIR)/global_route_layers.tcl
source $::env(FLOW_DIR)/tile_antennas.tcl
