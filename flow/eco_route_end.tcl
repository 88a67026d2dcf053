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
# A gate that stays over the limit after a repair gets a stronger cell, and
# so more gate area: in the first round of r92t, and again once its short
# was cleared in a new session (r100), one net (a flip-flop's output into
# its output port's sg13g2_buf_1, 248.7 against 200 on Metal2) kept the same
# ratio through every repair, each adding a diode. Routing such a net again
# in place of a repair was tried too (r99: 40, 8, 8, 8 and 7 nets).
proc eco_antenna_report {report} {
  set nets {}
  set pins {}
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return [list $nets $pins]
}

proc eco_upsize_gates {pins route_args} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized {}
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\\\[" "\[" "\\\]" "\]"] $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 1018 "eco: the antenna report names pin $pin, whose instance the block lacks"
    }
    set name [[$inst getMaster] getName]
    # Leave registers to the diodes: sizing one moves it and routes its clock
    # net again on the old guides, and in r107 that left the clock net
    # clknet_4_4__leaf__08942_ open after u_slice1.read_word[45] was made an
    # sg13g2_sdfrbpq_2 (sign-off's extraction failed on it in every later
    # round)
    if {[[$inst getMaster] isSequential]} {
      utl::info FLW 1027 "eco: $pin stays over the antenna limit after a repair; [$inst getName] is a register and keeps its cell"
      continue
    }
    set target ""
    if {$name in {sg13g2_buf_1 sg13g2_buf_2}} {
      set target sg13g2_buf_4
    } elseif {$name in {sg13g2_inv_1 sg13g2_inv_2}} {
      set target sg13g2_inv_4
    } elseif {[regexp {^(sg13g2_\w+)_1$} $name -> family] && [$db findMaster ${family}_2] ne "NULL"} {
      set target ${family}_2
    }
    if {$target eq ""} continue
    $inst swapMaster [$db findMaster $target]
    lappend sized $inst
    utl::info FLW 1019 "eco: $pin stays over the antenna limit after a repair: [$inst getName] made $target"
  }
  if {![llength $sized]} { return }
  # Legalize the sized cells alone, then route every net of theirs again
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  eco_reroute_nets [dict values $nets] $route_args
}

# Where the level sets TKL_ANTENNA_MARGIN (the top), first give a diode to
# every gate within that margin of the limit, as after the flow's detailed
# routing (flow/antenna_margin.tcl): an ECO round's new nets, hold buffers'
# among them, get no other margin. Then repair at the kit's limits as below.
if {[info exists ::env(TKL_ANTENNA_MARGIN)]} {
  source [file join [file dirname [info script]] antenna_margin.tcl]
  tkl_antenna_margin_repair 2 {log_cmd detailed_route {*}$::route_args; eco_reroute_violations $::route_args} -allow_congestion
}

set last_antenna_nets {}
for {set round 0} {$round < 6} {incr round} {
  set report $::env(REPORTS_DIR)/eco_antenna_$round.log
  if {![check_antennas -report_file $report]} break
  lassign [eco_antenna_report $report] nets pins
  if {![llength $nets]} {
    utl::error FLW 1013 "eco: check_antennas found violations, but its report $report names no net"
  }
  # The pins over the limit on nets that were over it before this round's
  # repair
  set again {}
  foreach net $nets {
    if {$net ni $last_antenna_nets} continue
    foreach pin $pins {
      set iterm ""
      foreach candidate [[eco_find_net $net] getITerms] {
        set full "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
        if {$full eq $pin || $full eq [string map [list "\\\[" "\[" "\\\]" "\]"] $pin]} { set iterm $candidate }
      }
      if {$iterm ne "" && $pin ni $again} { lappend again $pin }
    }
  }
  if {[llength $again]} {
    eco_upsize_gates $again $route_args
  }
  repair_antennas -allow_congestion
  log_cmd detailed_route {*}$route_args
  eco_reroute_violations $route_args
  set last_antenna_nets $nets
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
