# Congestion of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TKL_REPORT_STAGE).odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Route globally without timing, keeping the overflow for the report
# A few iterations are enough to compare arrangements; the flow uses 30.
set iterations 30
if {[info exists ::env(TKL_CONGESTION_ITERATIONS)]} {
  set iterations $::env(TKL_CONGESTION_ITERATIONS)
}
global_route -allow_congestion -congestion_iterations $iterations -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(TKL_REPORT_STAGE).rpt
