# Tile steps ahead of global routing

source $::env(FLOW_DIR)/global_route_layers.tcl

# The repairs after global routing reroute incrementally, which twice did not
# end on small Metal3 overflows beside the corridors: leave those to the
# detailed router
source $::env(FLOW_DIR)/global_route_allow.tcl
