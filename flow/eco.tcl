# Timing ECO on a routed level
#
# One round: the routed database with the flow's extracted parasitics, setup
# and hold repair by sizing and buffering, legalization of the new and resized
# cells only, and incremental routing of the nets whose pins changed. The
# result replaces 6_1_fill.odb, from which 'make finish' writes the final
# database, GDS, netlist and parasitics again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Port budgets count from the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(TKL_FLOW_SDC)
# Parasitics of the routed level: sign-off's extraction for each corner where
# the run names its folder (TKL_ECO_SPEF_DIR), else the flow's own
if {[info exists ::env(TKL_ECO_SPEF_DIR)] && $::env(TKL_ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set spef [file join $::env(TKL_ECO_SPEF_DIR) $file]
    if {![file exists $spef]} {
      utl::error FLW 960 "eco: $spef is missing"
    }
    log_cmd read_spef -corner $corner $spef
  }
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    utl::error FLW 960 "eco: $spef is missing; run make finish first"
  }
  log_cmd read_spef $spef
}

proc eco_slacks {label} {
  utl::info FLW 961 [format "eco: %s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}
eco_slacks "before"

# What each cell is and where it stands before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
log_cmd global_route -start_incremental

# Lock every cell that stands now, so that legalization moves only the cells
# that the repair adds or resizes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set setup_margin [expr {[info exists ::env(TKL_ECO_SETUP_MARGIN)] ? $::env(TKL_ECO_SETUP_MARGIN) : 0.2}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
# Clock touch-up where the level builds its own branch
if {[info exists ::env(TKL_CLOCK_BRANCH)] && $::env(TKL_CLOCK_BRANCH) ne ""} {
  source $::env(TKL_CLOCK_BRANCH)
  tkl_eco_port_clocks
}

log_cmd repair_design
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0
eco_slacks "after repair, estimated on changed nets"

# Legalize the new and resized cells, then free the rest again
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status eq "LOCKED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
log_cmd detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
log_cmd detailed_route {*}$route_args
proc eco_route_violations {} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Antennas, as the flow's routing stage repairs them
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log]} {
  utl::error FLW 963 "eco: antenna violations remain after three repairs"
}
if {[eco_route_violations] > 0} {
  utl::error FLW 965 "eco: detailed routing left [eco_route_violations] violations"
}
if {![design_is_routed]} {
  utl::error FLW 964 "eco: the design has unrouted nets"
}

# Fill and supplies as the flow's own fill stage leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
