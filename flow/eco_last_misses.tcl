# Edits for the last few misses of a routed level

# A round of edits alone (TKL_ECO_REPAIR = 0) changes only the cells named
# here, so that no repair moves the cells of other nets. A light round with
# its repairs on r128e's level mended the setup misses that these edits aim
# at, but it moved cells on the core reset's enable net, and the routed
# level read -0.712 ns into u_regs' clock gate (r130).

# Swap a hold buffer on a failing setup path for the next faster delay cell
# where the fast corner keeps 0.05 ns of hold at its output
# r128e's last setup misses ran from adc_start through hold12340, an
# sg13g2_dlygate4sd3_1 of 0.643 ns at the slow corner, into tile 0's feeder
# gate enable, 0.241 ns short. The faster cells are no wider, so the swap
# moves no cell.
proc tkl_swap_hold_buffers {} {
  set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

  # Collect the delay cells first, since an edit invalidates the paths
  set found [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 5 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[dict exists $faster $master]} {
        dict set found [get_full_name $inst] $master
      }
    }
  }

  dict for {name master} $found {
    set inst [get_cells $name]
    set output [get_pins $name/X]
    set before [get_property $output slack_min]
    replace_cell $inst [dict get $faster $master]
    set after [get_property $output slack_min]
    if {$after < 0.05} {
      replace_cell $inst $master
      utl::info FLW 1032 [format "eco: %s kept as %s (hold %.3f ns as %s)" $name $master $after [dict get $faster $master]]
    } else {
      utl::info FLW 1032 [format "eco: %s made %s, hold at its output %.3f to %.3f ns" $name [dict get $faster $master] $before $after]
    }
  }
}

# Put a delay cell ahead of each endpoint that misses hold by a little
# where its setup slack allows
# Its name starts with hold, since a round makes every other delay cell a
# buffer again (flow/eco.tcl).
# r128e's last hold miss: link_data[6] into samples[15]'s scan input,
# -0.004 ns at the fast corner, a scan chain's hop between two registers
# whose clocks the port clocks moved apart (tkl_port_delay12448 and 12449 on
# the capture side).
proc tkl_delay_hold_pins {hold_below setup_above} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Collect the endpoints first, since an edit invalidates the paths
  set pins [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_below] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set pins $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }

  set count 0
  dict for {name slacks} $pins {
    lassign $slacks hold setup
    if {$setup < $setup_above} {
      utl::info FLW 1033 [format "eco: %s misses hold by %.3f ns, its setup slack %.3f ns leaves no room" $name $hold $setup]
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pin \
      -location $location -buffer_name hold_eco -net_name hold_eco_net
    incr count
    utl::info FLW 1033 [format "eco: %s at %.3f ns of hold (setup %.3f ns), a delay cell ahead: hold %.3f ns" \
      $name $hold $setup [get_property $pin slack_min]]
  }
  utl::info FLW 1034 "eco: [dict size $pins] endpoints under $hold_below ns of hold, $count delay cells"
}

# Size the cells of the paths that still miss setup, with no buffering
# r128e's next miss after its hold buffers: raw_slot[1] into a clock gate
# of the raw slots, -0.030 ns, through an sg13g2_buf_1 and two
# sg13g2_inv_1 driving 24 to 85 fF at the slow corner.
proc tkl_size_setup_paths {margin} {
  if {[worst_slack -max] >= 0} return
  # No buffer removal either: it needs the global routes of the nets that it
  # joins, and stopped on RSZ-0074 on r128e's level
  if {[catch {log_cmd repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_last_gasp \
                -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap} message]} {
    utl::warn FLW 1035 "eco: sizing stopped ($message)"
  }
}

proc tkl_eco_edits {} {
  tkl_swap_hold_buffers
  tkl_size_setup_paths 0.05
  tkl_delay_hold_pins 0.01 1.0
}
