# Ungated clock branch of the tile

# The tree is built without the builder's latency balancing, whose delay
# buffers made the deepest branch later still (2.5 ns at the slow corner)
# and left the port registers 0.4 to 0.6 ns apart. The registers that run
# while the root gate is shut (the sample stage behind the strobe gate, the
# configuration registers behind their own gates, and the few ungated ones
# such as the root gate's enable register) are fed through one delay line
# from the clock pin instead, tapped once for each group. After the tree the
# taps are set so that each group's port registers meet those behind the
# root gate (tkl_align_port_clocks).

set ::tkl_branch_cell sg13g2_buf_2
set ::tkl_branch_groups {branch}

proc tkl_branch_buffer {net loads group location} {
  set buffer [insert_buffer -buffer_cell $::tkl_branch_cell -net $net -load_pins $loads \
    -location $location -buffer_name tkl_${group}_delay -net_name tkl_${group}_clock]
  # Names carry a number that the command appends
  return [get_full_name $buffer]
}

proc tkl_build_clock_branch {} {
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  if {$clock_net eq "NULL"} {
    utl::error FLW 970 "clock_branch: no net clk"
  }

  # Sort the clock pin's loads into groups
  set strobe_pins {}
  set gate_pins {}
  set register_pins {}
  set root_found 0
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    set master [[[$iterm getInst] getMaster] getName]
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {$name eq "u_root_gate.u_cell"} {
      set root_found 1
    } elseif {$name eq "u_strobe_gate.u_cell"} {
      lappend strobe_pins $pin
    } elseif {[string match "sg13g2_*lgcp*" $master]} {
      lappend gate_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  if {!$root_found || [llength $strobe_pins] != 1 || ![llength $gate_pins] || ![llength $register_pins]} {
    utl::error FLW 971 "clock_branch: expected the root gate, the strobe gate, other gates and registers on net clk"
  }
  utl::info FLW 972 "clock_branch: [llength $gate_pins] gates and [llength $register_pins] registers on the ungated branch"

  # Lay the line beside the clock pin, one buffer for each tap to start
  set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {[$pin_box xMax] / double($units) + 20.0}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
  set net [get_nets clk]
  tkl_branch_buffer [get_nets clk] [concat $gate_pins $register_pins] branch $location
}

# Port registers: the first registers after the data inputs and the last
# before the outputs, found through the netlist
proc tkl_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "scan*" $name] || $name in {clk rst_n}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "*df*" [[$inst getMaster] getName]]} {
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

  # Registers reset straight from rst_n, through buffers only, count as port
  # registers of rst_n (the tile's reset retiming stage)
  set net [$block findNet rst_n]
  set todo [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "*df*" $master] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set registers [$inst getName] 1
      } elseif {[string match "sg13g2_buf*" $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  return [dict keys $registers]
}

# Group of a register: the first gate of interest or delay buffer above it
proc tkl_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set above [$driver getInst]
    set name [$above getName]
    if {$name eq "u_root_gate.u_cell"} { return root }
    if {[regexp {^tkl_(\w+?)_delay} $name -> group] && $group ne "port"} { return $group }
    set net [[$above findITerm [expr {[string match "*lgcp*" [[$above getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc tkl_clock_arrival {name} {
  set pin [sta::find_pin "$name/CLK"]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 5] ne "(clock"} continue
    set time [$path arrival]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return [expr {$found * 1e9}]
}

proc tkl_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Arrivals of the port registers by group
proc tkl_port_arrivals {{estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::find_timing_cmd 1
  set block [ord::get_db_block]
  set arrivals {}
  foreach name $::tkl_port_registers {
    set group [tkl_clock_group [$block findInst $name]]
    dict lappend arrivals $group [list $name [tkl_clock_arrival $name]]
  }
  return $arrivals
}

proc tkl_group_median {arrivals group} {
  return [tkl_median [lmap item [dict get $arrivals $group] {lindex $item 1}]]
}

# Delay the early port registers on their own leaves
# Every port register that arrives more than a step before the window below
# the latest one gets buffers of its own ahead of its clock pin, shared with
# the port registers of the same leaf that need as many. Most of them sit
# behind gates, so the added buffers toggle only with their registers.
proc tkl_align_port_clocks {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set ::tkl_port_registers [tkl_port_registers]
  tkl_report_port_arrivals
  set step_delay 0.1
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [tkl_port_arrivals]
    set all {}
    foreach group [dict keys $arrivals] {
      foreach item [dict get $arrivals $group] { lappend all $item }
    }
    set latest [tcl::mathfunc::max {*}[lmap item $all {lindex $item 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap item $all {lindex $item 1}]]
    if {$round == 0} {
      set aim [expr {$latest - 0.08}]
    }
    utl::info FLW 974 [format "clock_branch: %d port registers from %.3f to %.3f ns, aim %.3f ns" \
      [llength $all] $earliest $latest $aim]

    # Early registers by leaf net and step count
    set leaves {}
    foreach item $all {
      lassign $item name arrival
      set steps [expr {int(round(($aim - $arrival) / $step_delay - ($round ? 0.2 : 0.0)))}]
      if {$steps < 1} continue
      set pin [sta::find_pin "$name/CLK"]
      dict lappend leaves [list [get_nets -of_objects $pin] $steps] $pin
      set place($pin) $name
    }
    if {![dict size $leaves]} break
    set added 0
    dict for {key pins} $leaves {
      lassign $key net steps
      set box [[$block findInst $place([lindex $pins 0])] getBBox]
      set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
      set load_net $net
      for {set step 0} {$step < $steps} {incr step} {
        set buffer [insert_buffer -buffer_cell $::tkl_branch_cell -net $load_net -load_pins $pins \
          -location $location -buffer_name tkl_port_delay -net_name tkl_port_clock]
        set load_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        incr added
      }
      tkl_strengthen_leaf_buffer [get_full_name $buffer]
    }
    utl::info FLW 976 "clock_branch: round $round, [dict size $leaves] leaves, $added buffers"
  }

  tkl_report_port_arrivals
}

proc tkl_report_port_arrivals {} {
  set arrivals [tkl_port_arrivals]
  set all {}
  foreach group [dict keys $arrivals] {
    set values [lmap item [dict get $arrivals $group] {lindex $item 1}]
    lappend all {*}$values
    set late [lindex [lsort -real -index 1 [dict get $arrivals $group]] end]
    utl::info FLW 977 [format "clock_branch: %-9s %4d port registers, %.3f to %.3f ns (latest %s)" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex $late 0]]
  }
  utl::info FLW 978 [format "clock_branch: port registers %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# The buffer of a leaf's delay line that drives the registers
# An sg13g2_buf_2 there left seven clock pins at 159 ps of slew at the typical
# corner against 150 (r46), so that one is an sg13g2_buf_4.
proc tkl_strengthen_leaf_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} {
    $inst swapMaster $master
  }
}

# Clock touch-up of the routed tile, with the parasitics already loaded
# Strengthens the buffers next to the registers and gives early port
# registers (the reset retiming stage among them) their delay line.
proc tkl_eco_port_clocks {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set strengthened 0
  foreach inst [$block getInsts] {
    if {![string match "tkl_port_delay*" [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} {
          tkl_strengthen_leaf_buffer [$inst getName]
          incr strengthened
        }
        break
      }
    }
  }
  utl::info FLW 979 "clock_branch: $strengthened leaf delay buffers made sg13g2_buf_4"

  set ::tkl_port_registers [tkl_port_registers]
  sta::find_timing_cmd 1
  set all {}
  dict for {group items} [tkl_port_arrivals 0] { lappend all {*}$items }
  set values [lmap item $all {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach item $all {
    lassign $item name arrival
    set steps [expr {int(round(($mean - $arrival) / 0.1))}]
    if {$arrival > $mean - 0.15 || $steps < 1} continue
    set pin [sta::find_pin "$name/CLK"]
    set box [[$block findInst $name] getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    set load_net [get_nets -of_objects $pin]
    for {set step 0} {$step < $steps} {incr step} {
      set buffer [insert_buffer -buffer_cell $::tkl_branch_cell -net $load_net -load_pins [list $pin] \
        -location $location -buffer_name tkl_port_delay -net_name tkl_port_clock]
      set load_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    }
    tkl_strengthen_leaf_buffer [get_full_name $buffer]
    utl::info FLW 986 [format "clock_branch: %s at %.3f ns against a mean of %.3f ns, %d buffers" $name $arrival $mean $steps]
  }
}
