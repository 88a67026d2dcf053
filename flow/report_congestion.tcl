# Congestion of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TKL_REPORT_STAGE).odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Route globally without timing, keeping the overflow for the report
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(TKL_REPORT_STAGE).rpt
