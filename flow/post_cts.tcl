# Timing repair after the clock tree

# Clock buffers over the fanout limit
source [file join [file dirname [info script]] clock_fanout.tcl]
tkl_split_clock_fanout 8

# Hang the SRAMs on the register tree where the top took them off
if {[llength [info procs tkl_sram_clocks_attach]] > 0} {
  tkl_sram_clocks_attach
}

# Reread the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(TKL_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

# Legalize with a level's own reach where it sets one, since the hold buffers
# at the top's SRAM inputs crowd the logic column
set legalize {}
if {[info exists ::env(TKL_LEGALIZE_ARGS)]} {
  set legalize $::env(TKL_LEGALIZE_ARGS)
}
if {[catch {detailed_placement {*}$legalize} message]} {
  write_db $::env(RESULTS_DIR)/4_1_post_cts_error.odb
  error $message
}
check_placement -verbose
global_connect
