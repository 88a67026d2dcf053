# Timing repair after the clock tree

# Clock buffers over the fanout limit
source [file join [file dirname [info script]] clock_fanout.tcl]
tkl_split_clock_fanout 8

# Hang the SRAMs on the register tree where the top took them off
if {[llength [info procs tkl_sram_clocks_attach]] > 0} {
  tkl_sram_clocks_attach
}

# Legalize with a level's own reach where it sets one, since the hold buffers
# at the top's SRAM inputs crowd the logic column
proc tkl_legalize {} {
  set legalize {}
  if {[info exists ::env(TKL_LEGALIZE_ARGS)]} {
    set legalize $::env(TKL_LEGALIZE_ARGS)
  }
  if {[catch {detailed_placement {*}$legalize} message]} {
    write_db $::env(RESULTS_DIR)/4_1_post_cts_error.odb
    error $message
  }
}

# Reread the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(TKL_FLOW_SDC)
estimate_parasitics -placement

# Bring the port registers together where a level builds its own branch,
# then take the port budgets from where they arrive now
if {[llength [info procs tkl_align_port_clocks]] > 0} {
  tkl_align_port_clocks
  log_cmd read_sdc $::env(TKL_FLOW_SDC)
  estimate_parasitics -placement
}

# Slew and capacitance first: the placement's own repair ran before the
# tree's legalization moved cells (up to 370 um at the top in r37), and the
# flow repairs nothing after global routing where a level skips it, which left
# 881 slew and 372 capacitance misses in the top's sign-off run r38
repair_design_helper
repair_timing_helper

# Take out chains of rebuffer cells, then repair by sizing alone: on the top
# the repair strung 38 single-strength buffers in series on one feeder path
# (4.8 ns, r37) and then failed on it
proc tkl_rebuffer_chains {} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set next [get_cells -of_objects $loads]
    if {[string match rebuffer* [get_full_name $next]]} {
      lappend chained [get_full_name $inst] [get_full_name $next]
    }
  }
  return [lsort -unique $chained]
}
set chained [tkl_rebuffer_chains]
utl::info FLW 962 "post_cts: [llength $chained] rebuffer cells in chains"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}
tkl_legalize

# Legalization moves cells again: mend the nets that it stretched
estimate_parasitics -placement
repair_design_helper
tkl_legalize
check_placement -verbose
global_connect
