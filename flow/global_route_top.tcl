# Top steps ahead of global routing

source $::env(FLOW_DIR)/global_route_layers.tcl
source $::env(FLOW_DIR)/tile_antennas.tcl

# Leave the global router's remainder to the detailed router
# After 50 rounds the top kept 177 overflow, all in cells that straddle the
# tiles' edges (r33). The flow's script passes its arguments to the first
# global route only, and its later incremental calls stop on any overflow,
# so every call at the top takes -allow_congestion.
if {[llength [info commands ::tkl_global_route]] == 0} {
  rename ::global_route ::tkl_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    return [::tkl_global_route {*}$args]
  }
}
