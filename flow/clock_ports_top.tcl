# Port clocks of the top

# Find the registers on the top's port paths
# The trace stops at flip-flops and at macros, since the tiles and SRAMs
# time their own pins. Clock, reset and scan inputs are left out, while the
# last register of each chain counts at its scan output.
proc tkl_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "scan_in*" $name] || $name in {clk pclk rst_n presetn scan_en scan_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match "*df*" [$master getName]]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next isSpecial]} continue
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo $next
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# Return the latest clock arrival and its clock at a register
proc tkl_register_clock {name} {
  set pin [sta::find_pin "$name/CLK"]
  set found ""
  set clock ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 5] ne "(clock"} continue
    set time [$path arrival]
    if {$found eq "" || $time > $found} {
      set found $time
      set clock [lindex $tag 3]
    }
  }
  $paths finish
  return [list $clock [expr {$found * 1e9}]]
}

# Report port register arrivals of clock clk
proc tkl_report_port_clocks {registers} {
  sta::find_timing_cmd 1
  set values {}
  set clocks [dict create]
  foreach name $registers {
    lassign [tkl_register_clock $name] clock arrival
    dict incr clocks $clock
    if {$clock ne "clk"} continue
    lappend values [list $name $arrival]
  }
  set times [lmap item $values {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::info FLW 990 [format "port clocks: %d registers of clk (%s), %.3f to %.3f ns, mean %.3f ns" \
    [llength $times] $clocks [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  return [list $mean $values]
}

# Return the topmost clock gate above a register, or an empty string
proc tkl_group_gate {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$net getNet]
  set gate ""
  for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $gate
}

# Return the registers clocked below a net
proc tkl_clocked_registers {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match "*df*" [$master getName]]} {
        lappend found [$inst getName]
      } elseif {[regexp {_(buf|inv|lgcp|slgcp)_} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return the worst setup slack at the outputs or data inputs of registers
proc tkl_register_slack {names side} {
  set worst 1e9
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set direction [get_property $pin direction]
      if {$side eq "launch" ? $direction ne "output" : ($direction ne "input" || [string match "*/CLK" [get_full_name $pin]])} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Insert a line of buffers ahead of some clock pins, beside an instance
proc tkl_delay_line {pins steps near} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [[$block findInst $near] getBBox]
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  set load_net [get_nets -of_objects [lindex $pins 0]]
  for {set step 0} {$step < $steps} {incr step} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net $load_net -load_pins $pins \
      -location $location -buffer_name tkl_port_delay -net_name tkl_port_clock]
    set load_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  }
  [$block findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
}

# Return the latest clock arrival at a pin, in ns
proc tkl_pin_arrival {name} {
  set found 0.0
  set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 5] ne "(clock"} continue
    set found [expr {max($found, [$path arrival] * 1e9)}]
  }
  $paths finish
  return $found
}

# Return the mean latest clock arrival of the registers of clk
# Sign-off counts its port skew from the mean of every register's arrival,
# midway between early and late, which is about 0.95 of this late figure.
proc tkl_register_mean {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match "*df*" [$master getName]]} continue
    lassign [tkl_register_clock [$inst getName]] clock arrival
    if {$clock eq "clk"} {
      lappend times $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Advance a group by moving its root gate up the tree above it
# The gate's clock pin moves to an earlier net of the tree's delay line or
# buffers, and buffers left without a load go. Returns the delay taken out.
proc tkl_advance_group {gate advance} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $gate] findITerm CLK]
  # A clock split that serves the gate alone moves with it: the clock slew
  # repair had put one 15 um beside u_slice2's read gate, and a line of
  # three between round 1's leaf buffer and u_sort_south's gate, and the walk
  # below stopped at them, so both groups stayed 0.55 to 0.69 ns after the
  # mean through every round of r115t (0.000 ns earlier, with 1.80 and
  # 0.26 ns of capture slack). The walk starts above the last such split.
  # It runs in the rounds that the loop names (TKL_ECO_SPLIT_WALK): the
  # first six rounds stay those that took r115t to setup +0.210 ns and hold
  # +0.071 ns with every limit met.
  set walk [expr {[info exists ::env(TKL_ECO_SPLIT_WALK)] && $::env(TKL_ECO_SPLIT_WALK)}]
  for {set depth 0} {$walk && $depth < 16} {incr depth} {
    set loads 0
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match "tkl_clock_split*" [$driver getName]]} break
    set iterm [$driver findITerm A]
    set ::tkl_eco_split_walked 1
  }
  set net [$iterm getNet]
  set gained 0.0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(delaybuf|clkbuf)_} [$driver getName]]} break
    set delay [expr {[tkl_pin_arrival [$driver getName]/X] - [tkl_pin_arrival [$driver getName]/A]}]
    if {$gained + $delay > $advance + 0.05} break
    set gained [expr {$gained + $delay}]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq [$iterm getNet]} {
    return 0.0
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::tkl_eco_extra_nets [$net getName]
  # In the rounds that walk past splits the old net is routed again too, so
  # that no wire leads to the place of the split that moved; the first six
  # rounds keep r115t's edits
  if {$walk} {
    lappend ::tkl_eco_extra_nets [$old getName]
  }

  # Give the new net a strong driver
  # The tree's delay buffer there may have been shrunk for one short load,
  # and an sg13g2_buf_2 then drove both feeders' gates over a long wire
  # (0.66 ns in r59). The timer keeps the net's extracted wire until the
  # next round's extraction (est::estimate_parasitic_net crashed here).
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match "delaybuf_*" [[$other getInst] getName]]} {
      [$other getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
  }

  # Remove the buffers of the line that now drive nothing
  while {$old ne $net} {
    set loads 0
    set driver ""
    foreach other [$old getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  return $gained
}

# Take out the clock splits that stand beside their driver
# Earlier rounds split clock wires whose far pins lay around the driver, so
# the split stood beside it and only added a buffer's delay; three of them
# in a row held u_sort_north's root gate 0.76 ns past the port skew bound
# in r102. Each such split gives its loads back to the net that feeds it,
# and that net's driver, when a buffer, becomes an sg13g2_buf_16, as a
# clock slew repair around the driver now does in place of the split.
proc tkl_collapse_clock_splits {near} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match "tkl_clock_split*" [$inst getName]]} continue
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL"} continue
      set driver ""
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} continue
      set a [$inst getBBox]
      set b [$driver getBBox]
      set distance [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($units)}]
      if {$distance >= $near} continue
      set loads [lmap iterm [$out_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      set name [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
        $driver swapMaster $strong
      }
      lappend ::tkl_eco_extra_nets [$in_net getName]
      utl::info FLW 1024 [format "clock slew: split %s, %.0f um from its driver %s, taken out; %d loads moved to %s" \
        $name $distance [$driver getName] [llength $loads] [$in_net getName]]
      incr count
      set found 1
      break
    }
  }
  return $count
}

# Bring the port registers near the mean clock arrival
# The builder's balancing leaves the top's port registers from 3.2 to 5.1 ns
# (r49, late arrivals), against 0.5 ns allowed around the mean of all its
# registers (4.48 ns). Groups whose port registers are all late move their
# root gate up the delay line above it, and groups whose port registers are
# all early get a line of buffers ahead of their root gate, so that each
# gate keeps its place among its registers. Each port register still early
# after that gets a line on its own leaf.
proc tkl_eco_port_clocks {} {
  tkl_collapse_clock_splits 60.0
  if {[info exists ::env(TKL_ECO_CLOCK_POWER)] && $::env(TKL_ECO_CLOCK_POWER)} {
    tkl_shrink_delay_buffers
  }
  set step_delay 0.1
  set registers [tkl_port_registers]
  set values [lindex [tkl_report_port_clocks $registers] 1]
  set mean [tkl_register_mean]
  utl::info FLW 998 [format "port clocks: every register of clk at %.3f ns on average" $mean]

  # Move whole groups toward the mean
  set groups [dict create]
  foreach item $values {
    lassign $item name arrival
    set gate [tkl_group_gate $name]
    if {$gate eq ""} continue
    dict lappend groups $gate $arrival
  }
  # A move costs the paths on one side of the group's registers, so it goes
  # no further than their setup slack and what the repair below can recover.
  # Seven buffers ahead of u_west's gate took smp_strobe 0.7 ns past its
  # slack into a clock gate's enable, and the round's repair did not win it
  # back (-0.411 ns in r73t).
  set recover 0.25
  set moved 0
  dict for {gate times} $groups {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set gate_net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    if {$latest > $mean + 0.3} {
      set advance [expr {min($latest - $mean - 0.1, $earliest - $mean + 0.3)}]
      set slack [tkl_register_slack [tkl_clocked_registers $gate_net] capture]
      set advance [expr {min($advance, $slack + $recover)}]
      if {$advance < 0.15} continue
      set gained [tkl_advance_group $gate $advance]
      utl::info FLW 994 [format "port clocks: group %s at %.3f to %.3f ns, %.3f ns earlier, capture slack %.3f ns" \
        $gate $earliest $latest $gained $slack]
      incr moved
    } elseif {$latest < $mean - 0.1} {
      set steps [expr {int(floor(($mean - 0.1 - $latest) / $step_delay))}]
      set slack [tkl_register_slack [tkl_clocked_registers $gate_net] launch]
      set steps [expr {min($steps, int(floor(($slack + $recover) / $step_delay)))}]
      if {$steps < 2} continue
      tkl_delay_line [list [sta::find_pin $gate/CLK]] $steps $gate
      utl::info FLW 994 [format "port clocks: group %s at %.3f to %.3f ns, %d buffers ahead of its gate, launch slack %.3f ns" \
        $gate $earliest $latest $steps $slack]
      incr moved
    }
  }
  if {$moved} {
    set values [lindex [tkl_report_port_clocks $registers] 1]
    set mean [tkl_register_mean]
  }

  # Delay each register still early on its own leaf
  set leaves [dict create]
  foreach item $values {
    lassign $item name arrival
    if {$arrival > $mean - 0.25} continue
    set steps [expr {int(round(($mean - 0.1 - $arrival) / $step_delay))}]
    set pin [sta::find_pin $name/CLK]
    dict lappend leaves [list [get_full_name [get_nets -of_objects $pin]] $steps] $name
  }
  dict for {key names} $leaves {
    lassign $key net_name steps
    set slack [tkl_register_slack $names launch]
    set steps [expr {min($steps, int(floor(($slack + $recover) / $step_delay)))}]
    if {$steps < 1} {
      utl::info FLW 987 [format "port clocks: leaf %s kept, launch slack %.3f ns" $net_name $slack]
      continue
    }
    tkl_delay_line [lmap name $names {sta::find_pin $name/CLK}] $steps [lindex $names 0]
  }
  set values [lindex [tkl_report_port_clocks $registers] 1]
  set mean [tkl_register_mean]
  set outside [llength [lmap item $values {expr {abs([lindex $item 1] - $mean) > 0.45 ? 1 : [continue]}}]]
  utl::info FLW 991 [format "port clocks: %d groups moved, %d leaves delayed; mean of every register %.3f ns, %d port registers more than 0.45 ns from it" \
    $moved [dict size $leaves] $mean $outside]
  tkl_repair_clock_slew 0.22
}

# Count the port registers of clk more than a bound from the mean arrival
# of every register, as the port clocks' own report does (FLW-0991)
proc tkl_port_clocks_outside {bound} {
  set values [lindex [tkl_report_port_clocks [tkl_port_registers]] 1]
  set mean [tkl_register_mean]
  return [llength [lmap item $values {expr {abs([lindex $item 1] - $mean) > $bound ? 1 : [continue]}}]]
}

# Report clock pins whose slew passes a limit, with their drivers
proc tkl_report_clock_slew {limit} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    incr count
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    utl::info FLW 992 [format "clock slew: %s %.3f ns, net %s from %s (%s), fanout %d" [get_full_name $pin] $slew \
      [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $fanout]
  }
  utl::info FLW 993 "clock slew: $count clock pins over $limit ns"
}

# Split long clock wires whose far pins pass a slew limit
# A buffer beside the far pins takes those pins (0.61 ns of slew at the slow
# corner on u_slice1.u_write_gate in r49), and repeaters at most 300 um
# apart lead to it from the driver. A single buffer halfway along left its
# own wire of about 400 um, 376 fF and 726 ps of clock slew at the typical
# corner on beat_data[38] in the release run r69t.
proc tkl_repair_clock_slew {limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net_name pins} $nets {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set driver_box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set x [expr {[$driver_box xMin] / double($units)}]
    set y [expr {[$driver_box yMin] / double($units)}]
    set far_x 0.0
    set far_y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set far_x [expr {$far_x + [$box xMin] / double($units) / [llength $pins]}]
      set far_y [expr {$far_y + [$box yMin] / double($units) / [llength $pins]}]
    }
    set distance [expr {abs($far_x - $x) + abs($far_y - $y)}]
    # Far pins around the driver: a stronger driver, not a split
    # Pins on both sides of their driver put the split beside it, where it
    # shortens no wire and adds a buffer's delay: the root gate of
    # u_sort_north came to sit behind three splits placed 18 to 36 um from
    # their drivers in three rounds of r102, 5.29 ns late against a mean of
    # 4.49 ns, where the port clocks' advance, which walks up delay and
    # tree buffers only, could not reach it (port skew 0.76 ns at
    # u_sort_north.word[125], the register ahead of scan_out[1]).
    if {$distance < 60.0} {
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} $driver_master]} {
        $driver_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        utl::info FLW 1022 [format "clock slew: %s, %d pins over %.2f ns around the driver (%.0f um), %s made sg13g2_buf_16" \
          $net_name [llength $pins] $limit $distance [$driver_inst getName]]
      } else {
        utl::warn FLW 1023 [format "clock slew: %s, %d pins over %.2f ns around its driver %s (%s), left as it is" \
          $net_name [llength $pins] $limit [$driver_inst getName] $driver_master]
      }
      continue
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins \
      -location [list $far_x $far_y] -buffer_name tkl_clock_split -net_name tkl_clock_split_net]
    set repeaters [expr {max(0, int(ceil($distance / 300.0)) - 1)}]
    set next [get_pins [get_full_name $buffer]/A]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set fraction [expr {$index / double($repeaters + 1)}]
      set location [list [expr {$x + ($far_x - $x) * $fraction}] [expr {$y + ($far_y - $y) * $fraction}]]
      set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $next \
        -location $location -buffer_name tkl_clock_split -net_name tkl_clock_split_net]
      set next [get_pins [get_full_name $repeater]/A]
    }
    utl::info FLW 995 [format "clock slew: %s, %d pins over %.2f ns, %.0f um from the driver, buffer %s beside them and %d repeaters" \
      $net_name [llength $pins] $limit $distance [get_full_name $buffer] $repeaters]
  }
}

# Shrink the tree's delay buffers that drive a short wire
# The builder strings sg13g2_buf_8 cells to delay the top's groups to the
# tiles' pin latency (402 of them in r49), and they toggle every cycle. One
# that drives a single buffer less than 30 um away keeps about its delay as
# an sg13g2_buf_2, at a fraction of its internal power.
proc tkl_shrink_delay_buffers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set small [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![string match "sg13g2_buf_*" [[$load getMaster] getName]]} continue
    set here [$inst getBBox]
    set there [$load getBBox]
    set distance [expr {(abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])) / double($units)}]
    if {$distance >= 30} continue
    $inst swapMaster $small
    incr count
  }
  utl::info FLW 997 "clock power: $count delay buffers made sg13g2_buf_2"

  # Give back the full size where a shrunk buffer now drives more
  set large [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    $inst swapMaster $large
    incr count
  }
  utl::info FLW 997 "clock power: $count shrunk delay buffers made sg13g2_buf_8 again"
}
