# Repeaters on input nets that case analysis holds constant

# buffer_ports leaves an input under case analysis unbuffered, and
# repair_design does not repair a net whose value is constant, yet sign-off
# checks its slew like any other. scan_mode's net runs from the south edge to
# the tiles' west pins and to the top's own scan logic in the north, about
# 0.86 pF: in r89t four of its pins had 2.79 ns of slew against 2.507, and
# one sg13g2_buf_16 beside the port left 14 pins over (r91), since the
# wire's own resistance sets the slew at the far end. So each group of loads
# gets a buffer of its own beside it, the groups are chained from the port,
# nearest first, and a repeater stands wherever a hop of the chain is longer
# than TKL_REPEATER_HOP um. A location over a macro or a tile moves to its
# nearest edge; detailed placement legalizes the rest.
#
# Runs before repair_design in the placement step (PRE_RESIZE_TCL), on the
# ports listed in TKL_CONSTANT_PORTS.

set block [ord::get_db_block]
set units [$block getDefUnits]
set master [[ord::get_db] findMaster $::env(TKL_REPEATER_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 1001 "port repeaters: no cell $::env(TKL_REPEATER_CELL)"
}
set hop_max [expr {round($::env(TKL_REPEATER_HOP) * $units)}]
set group_radius [expr {round(200.0 * $units)}]
set gap [expr {round(5.0 * $units)}]
set core [$block getCoreArea]

# Boxes of the macros and tiles, which no repeater may stand on
set ::tkl_block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tkl_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point off every macro and tile, within the core
proc tkl_clear_point {x y gap core} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::tkl_block_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      # Nearest edge, outside by the gap
      set best {}
      foreach {d nx ny} [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y \
                             [expr {$x1 - $x}] [expr {$x1 + $gap}] $y \
                             [expr {$y - $y0}] $x [expr {$y0 - $gap}] \
                             [expr {$y1 - $y}] $x [expr {$y1 + $gap}]] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
        if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $nx $ny] }
      }
      if {$best eq {}} {
        utl::error FLW 1002 "port repeaters: no free edge near ([expr {$x / $::tkl_units}], [expr {$y / $::tkl_units}])"
      }
      lassign $best d x y
      set moved 1
    }
    if {!$moved} { return [list $x $y] }
  }
  utl::error FLW 1003 "port repeaters: no free place near ([expr {$x / $::tkl_units}], [expr {$y / $::tkl_units}])"
}
set ::tkl_units $units

proc tkl_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer from net onto the listed loads, at (x, y); returns its output net
proc tkl_repeater {block master net loads name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq {} || $output eq {}} {
    utl::error FLW 1004 "port repeaters: [$master getName] has no signal input and output"
  }
  $input connect $net
  $output connect $out
  return $out
}

set total 0
foreach name $::env(TKL_CONSTANT_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1005 "port repeaters: no port $name"
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Group the loads: a load within the radius of a group's load joins it
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [tkl_pin_point $iterm] x y
    set joined {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      foreach member [lindex $groups $g] {
        lassign [tkl_pin_point $member] mx my
        if {abs($mx - $x) + abs($my - $y) <= $group_radius} { lappend joined $g; break }
      }
    }
    set merged [list $iterm]
    set rest {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      if {$g in $joined} { set merged [concat $merged [lindex $groups $g]] } else { lappend rest [lindex $groups $g] }
    }
    set groups [concat $rest [list $merged]]
  }
  if {![llength $groups]} {
    utl::error FLW 1006 "port repeaters: port $name drives no load"
  }

  # Chain the groups, nearest first
  set count 0
  set remaining $groups
  while {[llength $remaining]} {
    set best -1
    set best_d 0
    for {set g 0} {$g < [llength $remaining]} {incr g} {
      set sx 0; set sy 0
      foreach member [lindex $remaining $g] {
        lassign [tkl_pin_point $member] mx my
        incr sx $mx; incr sy $my
      }
      set n [llength [lindex $remaining $g]]
      set c [list [expr {$sx / $n}] [expr {$sy / $n}]]
      set d [expr {abs([lindex $c 0] - [lindex $here 0]) + abs([lindex $c 1] - [lindex $here 1])}]
      if {$best < 0 || $d < $best_d} { set best $g; set best_d $d; set target $c }
    }
    set loads {}
    foreach group $remaining { set loads [concat $loads $group] }

    # Repeaters along the hop, then the group's own buffer
    set hops [expr {max(1, int(ceil(double($best_d) / $hop_max)))}]
    for {set k 1} {$k <= $hops} {incr k} {
      set x [expr {round([lindex $here 0] + ([lindex $target 0] - [lindex $here 0]) * double($k) / $hops)}]
      set y [expr {round([lindex $here 1] + ([lindex $target 1] - [lindex $here 1]) * double($k) / $hops)}]
      lassign [tkl_clear_point $x $y $gap $core] x y
      set net [tkl_repeater $block $master $net $loads "${name}_rep_[incr count]" $x $y]
      utl::info FLW 1007 "port repeaters: $name stage $count at ([expr {$x / double($units)}], [expr {$y / double($units)}]) for [llength $loads] loads"
    }
    set here $target
    set remaining [lreplace $remaining $best $best]
  }
  incr total $count
}
utl::info FLW 1008 "port repeaters: $total buffers on [llength $::env(TKL_CONSTANT_PORTS)] constant ports"
