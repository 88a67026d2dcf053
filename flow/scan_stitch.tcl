# Scan chain stitching

# Point of an object's box in microns
proc scan_centre {box units} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Follow a clock net back through buffers, inverters and clock gates to its
# port. An inverter on the way marks the root, since a falling-edge register
# must not share a chain with rising-edge ones.
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "-" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "-" }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {$pin eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "-" }
    if {[string match "*inv*" [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[lindex $inputs 0] getNet]
  }
  return "-"
}

# Ports of one scan bus, by bit
proc scan_ports {block name} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      dict set ports $bit $bterm
    }
  }
  return $ports
}

# Order points along strips that advance on one axis and turn on the other.
# Each item is {key x y}; the strip width suits a uniform spread of points.
proc scan_serpentine {items along forward turn_up} {
  if {[llength $items] < 2} { return $items }
  set primary [expr {$along eq "x" ? 1 : 2}]
  set secondary [expr {$along eq "x" ? 2 : 1}]
  set low_p 1e12; set high_p -1e12; set low_s 1e12; set high_s -1e12
  foreach item $items {
    set p [lindex $item $primary]
    set s [lindex $item $secondary]
    set low_p [expr {min($low_p, $p)}]; set high_p [expr {max($high_p, $p)}]
    set low_s [expr {min($low_s, $s)}]; set high_s [expr {max($high_s, $s)}]
  }
  set length [expr {max($high_p - $low_p, 1.0)}]
  set width [expr {max($high_s - $low_s, 1.0)}]
  set pitch [expr {sqrt(3.0 * $length * $width / [llength $items])}]
  set strips [expr {max(1, int(ceil($length / $pitch)))}]

  set keyed {}
  foreach item $items {
    set strip [expr {min($strips - 1, int(([lindex $item $primary] - $low_p) / $length * $strips))}]
    if {!$forward} { set strip [expr {$strips - 1 - $strip}] }
    set s [lindex $item $secondary]
    if {($strip % 2 == 0) != ($turn_up != 0)} { set s [expr {-$s}] }
    lappend keyed [list $strip $s $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Split a list into parts of given sizes
proc scan_split {items sizes} {
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# Sizes as even as the total allows, the larger ones spread out
proc scan_even_sizes {total count} {
  set sizes {}
  for {set part 0} {$part < $count} {incr part} {
    lappend sizes [expr {($part + 1) * $total / $count - $part * $total / $count}]
  }
  return $sizes
}

# Take the constant drive off an output port: its tie cell and the buffers
# between, as far as nothing else uses them
proc scan_release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 0 }
  $bterm disconnect
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} { break }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {![string match "*tie*" $master]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1 || ![string match "*buf*" $master]} {
        utl::error FLW 941 "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a constant"
      }
      set next [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# New names carry no bracket: an unescaped bracket reads as a bus bit in the
# SPEF, and sign-off then found such nets without parasitics (r22)
proc scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "scan_stitch: could not create net $name"
  }
  return $net
}

# A buffer at a scan port's location, driven by net; returns the net that it
# drives, named net_name
proc scan_port_buffer {block net name net_name point} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 957 "scan_stitch: could not create the port buffer $name"
  }
  set units [$block getDefUnits]
  lassign $point x y
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [scan_new_net $block $net_name]
  [$buffer findITerm X] connect $out
  return $out
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set design [$block getName]

# Scan ports
set inputs [scan_ports $block scan_in]
set outputs [scan_ports $block scan_out]
set chains [dict size $inputs]
if {!$chains || [dict size $outputs] != $chains} {
  utl::error FLW 943 "scan_stitch: $chains scan_in and [dict size $outputs] scan_out ports"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $inputs $chain] || ![dict exists $outputs $chain]} {
    utl::error FLW 944 "scan_stitch: scan ports of chain $chain are missing"
  }
}

# Scan flops and their clocks
set roots {}
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {![$inst isPlaced]} { incr unplaced }
  set net [[$inst findITerm CLK] getNet]
  set name [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![dict exists $roots $name]} {
    dict set roots $name [scan_clock_root $net]
  }
  set root [dict get $roots $name]
  if {$root eq "-"} {
    utl::error FLW 945 "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [scan_centre [$inst getBBox] $units] x y
  dict lappend flops $root [list $inst $x $y]
}
if {$unplaced} {
  utl::error FLW 946 "scan_stitch: $unplaced scan flops are not placed, so they cannot be ordered by location"
}

# First stages of the two-stage synchronizers (register stage of tkl_sync)
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {\.stage(\[\d+\])?\$} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    dict set first_stages [$inst getName] 1
  }
}

# Chains of hardened blocks, with the lengths their own flow reported
set lengths {}
if {[info exists ::env(TKL_SCAN_BLOCK_REPORTS)]} {
  foreach report $::env(TKL_SCAN_BLOCK_REPORTS) {
    if {![file exists $report]} {
      utl::error FLW 947 "scan_stitch: block chain report $report is missing"
    }
    set handle [open $report]
    set master ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^# design (\S+)} $line -> master]} continue
      set fields [regexp -all -inline {\S+} $line]
      if {[string match "#*" $line] || [llength $fields] < 3} continue
      dict incr lengths "$master:[lindex $fields 0]" [expr {[llength $fields] > 3 ? [lindex $fields 4] : 1}]
    }
    close $handle
  }
}
set segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} continue

  # Clock of the block, from whichever input traces back to a flop clock
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set root [scan_clock_root [$iterm getNet]]
    if {[dict exists $flops $root]} { dict set clocks $root 1 }
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 948 "scan_stitch: [$inst getName] has [dict size $clocks] clocks shared with the flops"
  }
  set root [lindex [dict keys $clocks] 0]
  for {set bit 0} {[$master findMTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    set key "[$master getName]:$bit"
    if {![dict exists $lengths $key]} {
      utl::error FLW 949 "scan_stitch: no length for chain $bit of [$master getName]"
    }
    set entry [$inst findITerm "scan_in\[$bit\]"]
    set exit [$inst findITerm "scan_out\[$bit\]"]
    lassign [scan_centre [$entry getBBox] $units] x y
    dict lappend segments $root [list $inst $bit $entry $exit $x $y [dict get $lengths $key]]
  }
}

# Share out the chains: one for each clock without blocks, the rest to the
# clock of the blocks (or the largest clock)
set domains [lsort [dict keys $flops]]
set main ""
foreach root $domains {
  if {[dict exists $segments $root]} {
    if {$main ne ""} {
      utl::error FLW 950 "scan_stitch: blocks on more than one clock"
    }
    set main $root
  }
}
if {$main eq ""} {
  foreach root $domains {
    if {$main eq "" || [llength [dict get $flops $root]] > [llength [dict get $flops $main]]} {
      set main $root
    }
  }
}
set others [lsearch -all -inline -not -exact $domains $main]
set main_chains [expr {$chains - [llength $others]}]
if {$main_chains < 1} {
  utl::error FLW 951 "scan_stitch: [llength $domains] clocks for $chains chains"
}

# The main clock takes the low chains, south to north
set all_ids [lsort -integer [dict keys $inputs]]
set main_ids [lrange $all_ids 0 [expr {$main_chains - 1}]]
set other_ids [lrange $all_ids $main_chains end]

# Main clock: bands of flops, south to north, with the block chains
set members {}
set items [lsort -real -index 2 [lsort -real -index 1 [dict get $flops $main]]]
set units_list {}
if {[dict exists $segments $main]} {
  set units_list [lsort -real -index 5 [lsort -integer -index 1 [dict get $segments $main]]]
}
set unit_groups [scan_split $units_list [scan_even_sizes [llength $units_list] $main_chains]]

# Give every chain one flop of its own, then fill the shortest up to an
# even length
if {[llength $items] < $main_chains} {
  utl::error FLW 956 "scan_stitch: [llength $items] flops on $main for $main_chains chains"
}
set filled {}
foreach group $unit_groups {
  set length 1
  foreach unit $group { incr length [lindex $unit 6] }
  lappend filled $length
}
set quota [lrepeat $main_chains 1]
for {set count $main_chains} {$count < [llength $items]} {incr count} {
  set shortest 0
  for {set chain 1} {$chain < $main_chains} {incr chain} {
    if {[lindex $filled $chain] < [lindex $filled $shortest]} { set shortest $chain }
  }
  lset filled $shortest [expr {[lindex $filled $shortest] + 1}]
  lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
}

# A chain with only a token share takes the registers nearest the exit of
# its last block chain. The long link back to the scan output is then driven
# by a flop, which repair can buffer, rather than by a block pin.
set token [expr {max(1, [llength $items] / $main_chains / 4)}]
set bands {}
for {set group 0} {$group < $main_chains} {incr group} {
  set count [lindex $quota $group]
  if {$count > $token} {
    lappend bands {}
    continue
  }
  set group_units [lindex $unit_groups $group]
  if {[llength $group_units]} {
    set anchor [lindex [lindex $group_units end] 3]
  } else {
    set anchor [dict get $inputs [lindex $main_ids $group]]
  }
  lassign [scan_centre [$anchor getBBox] $units] pin_x pin_y
  set near {}
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $pin_x) + abs([lindex $item 2] - $pin_y)}]
    if {[dict exists $first_stages [[lindex $item 0] getName]]} { set distance 1e12 }
    lappend near [list {*}$item $distance]
  }
  set near [lsort -real -index 3 $near]
  lappend bands [lmap item [lrange $near 0 [expr {$count - 1}]] {lrange $item 0 2}]
  set items [lsort -real -index 2 [lsort -real -index 1 \
    [lmap item [lrange $near $count end] {lrange $item 0 2}]]]
  lset quota $group 0
}
set shares [scan_split $items $quota]
for {set group 0} {$group < $main_chains} {incr group} {
  lset bands $group [concat [lindex $bands $group] [lindex $shares $group]]
}

# Pins of each chain
foreach chain $all_ids {
  set entry_pin($chain) [scan_centre [[dict get $inputs $chain] getBBox] $units]
  set exit_pin($chain) [scan_centre [[dict get $outputs $chain] getBBox] $units]
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

foreach chain $main_ids band $bands group $unit_groups {
  lassign $entry_pin($chain) entry_x entry_y
  lassign $exit_pin($chain) exit_x exit_y
  set sequence {}
  if {![llength $group]} {
    # Columns from the scan input to the scan output, turning away from the input first
    set centre_y 0.0
    foreach item $band { set centre_y [expr {$centre_y + [lindex $item 2]}] }
    set centre_y [expr {$centre_y / max(1, [llength $band])}]
    foreach item [scan_serpentine $band x [expr {$entry_x <= $exit_x}] [expr {$entry_y <= $centre_y}]] {
      lappend sequence [list flop [lindex $item 0]]
    }
  } else {
    # Up the west side, through the block chains, down the east side, so
    # that a flop of this level drives the scan output
    set west {}
    set east {}
    foreach item $band {
      if {[lindex $item 1] < $middle} { lappend west $item } else { lappend east $item }
    }
    if {![llength $east]} {
      set east $west
      set west {}
    }
    foreach item [scan_serpentine $west y 1 1] { lappend sequence [list flop [lindex $item 0]] }
    foreach unit $group { lappend sequence [list unit $unit] }
    foreach item [scan_serpentine $east y 0 0] { lappend sequence [list flop [lindex $item 0]] }
  }
  dict set members $chain $sequence
}

# Other clocks: one chain each, in columns
foreach chain $other_ids root $others {
  lassign $entry_pin($chain) entry_x entry_y
  lassign $exit_pin($chain) exit_x exit_y
  set band [dict get $flops $root]
  set centre_y 0.0
  foreach item $band { set centre_y [expr {$centre_y + [lindex $item 2]}] }
  set centre_y [expr {$centre_y / [llength $band]}]
  set sequence {}
  foreach item [scan_serpentine $band x [expr {$entry_x <= $exit_x}] [expr {$entry_y <= $centre_y}]] {
    lappend sequence [list flop [lindex $item 0]]
  }
  dict set members $chain $sequence
}

# Keep synchronizer first stages and port drivers off the end of a segment.
# A first stage that feeds a port or a block pin has a load outside its
# synchronizer, and a net cannot drive two ports.
dict for {chain sequence} $members {
  set length [llength $sequence]
  for {set position 0} {$position < $length} {incr position} {
    lassign [lindex $sequence $position] kind object
    if {$kind ne "flop"} continue
    set last [expr {$position == $length - 1 || [lindex $sequence [expr {$position + 1}] 0] eq "unit"}]
    if {!$last} continue
    set q [[$object findITerm Q] getNet]
    set bad [expr {[dict exists $first_stages [$object getName]] || ($q ne "NULL" && [llength [$q getBTerms]])}]
    if {!$bad} continue
    set swapped 0
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $sequence $other] other_kind other_object
      if {$other_kind ne "flop" || [dict exists $first_stages [$other_object getName]]} continue
      set other_q [[$other_object findITerm Q] getNet]
      if {$other_q ne "NULL" && [llength [$other_q getBTerms]]} continue
      set entry [lindex $sequence $position]
      lset sequence $position [lindex $sequence $other]
      lset sequence $other $entry
      set swapped 1
      break
    }
    if {!$swapped} {
      utl::error FLW 952 "scan_stitch: chain $chain has no flop to end a segment on in place of [$object getName]"
    }
  }
  dict set members $chain $sequence
}

# Free the block inputs from their tie cells and the outputs from their ties
set released 0
foreach chain $all_ids {
  incr released [scan_release_port [dict get $outputs $chain]]
}
dict for {root units_of_root} $segments {
  foreach unit $units_of_root {
    set entry [lindex $unit 2]
    set net [$entry getNet]
    if {$net eq "NULL"} continue
    $entry disconnect
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    set driver [scan_driver $net]
    if {!$loads && ![llength [$net getBTerms]] && $driver ne "NULL" && [string match "*tie*" [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr released
    }
  }
}
utl::info FLW 953 "scan_stitch: $released constant drivers removed from the scan ports and block scan inputs"

# Connect the chains and write their order
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# design $design"
puts $report "# chain position instance (block chain: chain position instance block_chain length)"
set added 0.0
foreach chain $all_ids {
  set bterm [dict get $inputs $chain]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block "scan_in_net_$chain"]
    $bterm connect $net
  }
  # A buffer at a scan input whose chain starts at a block's chain: the flow
  # buffers ports that reach cells, but at the top such a port drove a tile
  # far away through 0.7 pF of wire alone (r28)
  if {[lindex [dict get $members $chain] 0 0] ne "flop"} {
    set net [scan_port_buffer $block $net scan_in_buf_$chain scan_in_buffered_$chain $entry_pin($chain)]
  }
  lassign $entry_pin($chain) last_x last_y
  set position 0
  set length 0
  foreach entry [dict get $members $chain] {
    lassign $entry kind object
    if {$kind eq "flop"} {
      set scd [$object findITerm SCD]
      $scd disconnect
      $scd connect $net
      lassign [scan_centre [$scd getBBox] $units] x y
      set q [$object findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [scan_new_net $block "scan_net_${chain}_$position"]
        $q connect $net
      }
      puts $report "$chain $position [$object getName]"
      incr length
      set next_x $x
      set next_y $y
    } else {
      lassign $object inst bit entry_iterm exit_iterm x y unit_length
      $entry_iterm connect $net
      set net [$exit_iterm getNet]
      if {$net eq "NULL"} {
        set net [scan_new_net $block "scan_net_${chain}_$position"]
        $exit_iterm connect $net
      }
      puts $report "$chain $position [$inst getName] $bit $unit_length"
      incr length $unit_length
      lassign [scan_centre [$exit_iterm getBBox] $units] next_x next_y
    }
    set added [expr {$added + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $next_x
    set last_y $next_y
    incr position
  }
  # A buffer at each scan output, placed at the port, so that the port is
  # driven by a buffer and not by the last flop, which also drives its
  # functional loads (sign-off's electrical check wants one at every port
  # that switches)
  set out [dict get $outputs $chain]
  set net [scan_port_buffer $block $net scan_out_buf_$chain scan_out_net_$chain $exit_pin($chain)]
  $out connect $net
  lassign $exit_pin($chain) x y
  set added [expr {$added + abs($x - $last_x) + abs($y - $last_y)}]
  set clock [expr {[lsearch -exact $main_ids $chain] >= 0 ? $main : [lindex $others [lsearch -exact $other_ids $chain]]}]
  set tiles [llength [lsearch -all -index 0 [dict get $members $chain] unit]]
  set own [expr {[llength [dict get $members $chain]] - $tiles}]
  utl::info FLW 954 "scan_stitch: chain $chain on $clock, $length flops ($own at this level, $tiles block chains)"
}
close $report
utl::info FLW 955 [format "scan_stitch: %d chains, %.0f um of scan links by Manhattan distance" $chains $added]

# Supply pins of new cells, after the stitch since both share this hook
source [file join [file dirname [info script]] connect_supplies.tcl]
