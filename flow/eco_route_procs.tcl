# Procedures of the ECO's routing: violations left by the router, and nets
# routed again (sourced by flow/eco.tcl and flow/eco_reroute.tcl)

proc eco_route_violations {} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Nets that the router's remaining violations name
proc eco_violation_nets {} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set names {}
  if {![file exists $report]} { return $names }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} { lappend names $name }
  }
  return $names
}

# A net of the block by the name that a router's report gives
# The block keeps a bus bit's name with its brackets escaped, as the reports
# write it; a name without escapes is tried as well.
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list "\\\[" "\[" "\\\]" "\]"] $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1011 "eco: a report names net $name, which the block lacks"
  }
  return $net
}

# Destroy the wires of the nets and route them again in detail
# The global router is left alone, as in the new sessions where this
# routed the short of r92t's first round clean (r96, r99); new global guides
# for the two nets did not help within the round's own session (r95).
proc eco_reroute_nets {nets route_args} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd detailed_route {*}$route_args
}

# Boxes of the router's remaining violations, in database units
proc eco_violation_boxes {} {
  set units [[ord::get_db_block] getDefUnits]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set boxes {}
  if {![file exists $report]} { return $boxes }
  set handle [open $report]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} [read $handle]] {
    lappend boxes [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  }
  close $handle
  return $boxes
}

# Signal nets whose global-route guides come within margin um of a box
proc eco_nets_near {boxes margin} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDefUnits])}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      set r [$guide getBox]
      set near 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$r xMax] >= $x0 - $reach && [$r xMin] <= $x1 + $reach
            && [$r yMax] >= $y0 - $reach && [$r yMin] <= $y1 + $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Route the nets of the router's remaining violations again from scratch
# The router can end on a violation that none of its passes clears: the
# first round of r92t left tile_trk_data[152] shorted to one of the round's
# new nets on Metal5 after every pass, and the round stopped. As for a pin
# without access (DRT-1231), the nets' wires are destroyed and routed again:
# first the nets that the violations name, then every signal net whose
# guides come within 10 um of a violation, then within 30 um. Within the
# round's own session none of these tries cleared that short (r95, r97); in
# a new session on the saved level the first one did (r96, r99), so
# flow/eco.tcl leaves such a level to flow/eco_reroute.tcl.
proc eco_reroute_violations {route_args} {
  foreach {try margin} {1 {} 2 10 3 30} {
    if {[eco_route_violations] == 0} break
    set names [eco_violation_nets]
    set nets {}
    foreach name $names {
      set net [eco_find_net $name]
      if {[$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
    if {$margin ne ""} {
      foreach net [eco_nets_near [eco_violation_boxes] $margin] {
        if {$net ni $nets} { lappend nets $net }
      }
    }
    if {![llength $nets]} break
    utl::info FLW 1012 "eco: [eco_route_violations] violations left by the router ([join $names {, }]), try $try: [llength $nets] nets routed again"
    eco_reroute_nets $nets $route_args
  }
}
