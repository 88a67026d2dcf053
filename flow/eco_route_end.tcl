# End of an ECO round after its detailed routing: antennas, checks, fill
# (sourced by flow/eco.tcl and flow/eco_reroute.tcl, with route_args set and
# flow/eco_route_procs.tcl read)

# Antennas, as the flow's routing stage repairs them
# Repair with -allow_congestion, since the detailed router refuses guides
# that a congested global route has marked (DRT-0352 after the top's first
# repair in r58). Each repair's routing can leave a new violation beside the
# one it fixed (20, 1, 1 and then 2 nets in the second round of r89t), so up
# to six repairs are made.
#
# Routing a net that a repair had left over the limit again, in place of a
# further repair, was tried in r99: 40, 8, 8, 8 and 7 nets, so each round
# repairs again. In the first round of r92t one net (a flip-flop's output
# into its output port's buffer, 248.7 against 200 on Metal2) stayed over the
# limit through four repairs, while the router's short was still in place.
for {set round 0} {$round < 6 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.log]} {incr round} {
  repair_antennas -allow_congestion
  log_cmd detailed_route {*}$route_args
  eco_reroute_violations $route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log]} {
  utl::error FLW 963 "eco: antenna violations remain after six repairs"
}
if {[eco_route_violations] > 0} {
  utl::error FLW 965 "eco: detailed routing left [eco_route_violations] violations"
}
if {![design_is_routed]} {
  utl::error FLW 964 "eco: the design has unrouted nets"
}

# Fill and supplies as the flow's own fill stage leaves them
# The result replaces 6_1_fill.odb, from which the final stage writes the
# database, GDS, netlist and parasitics again.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
