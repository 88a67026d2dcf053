# Timing report of a level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TKL_REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Count port budgets from the built tree, and take extracted parasitics where they exist
set stage $::env(TKL_REPORT_STAGE)
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TKL_REPORT_SDC)
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
# Placement estimates stand only before global routing: they read r22's
# routed-around nets at their placed length (-0.03 ns, against -2.72 ns in the
# flow's own global-route report), so a routed stage without SPEF stops here
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  utl::error FLW 961 "report: $stage has no SPEF, and placement estimates would hide the routed nets' length; read the flow's own 5_global_route.rpt for global-route figures"
} else {
  estimate_parasitics -placement
}

# Worst setup paths at the slow corner
puts "TKL report: $::env(DESIGN_NAME) $::env(TKL_REPORT_STAGE) with $::env(TKL_REPORT_SDC)"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
