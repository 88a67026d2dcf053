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

# Drive the tiles' reset pins from the reset block over a chain of their own
# In mode shift rst_n reaches the tiles' registers straight from the port
# within one core period (set_max_delay 7.5 ns). On r132's level the tiles'
# pins hung on far leaves of the core reset's tree: from the bypass gate in
# the north end of the logic column the path ran 2.7 mm south to the tree's
# root, west over tile 2 and 2.4 mm north again, and reached tile 0's pin
# 4.58 ns after the port, 2.9 ns before its fit registers' reset pins, so
# flat timing read -0.347 ns in mode shift at the slow corner (make
# flat-timing on r135's sign-off netlists and extraction), which the tile's
# view, written in mode func, does not show at the top. The chain starts
# at a copy of the gate that drives the tree, with an inverter where the
# tree inverts, runs to the logic column beside tile 0's pin, over tile 0 on
# Metal5 to the west strip, and down the west strip with a buffer beside
# each tile's pin and one halfway between; the tree's buffers left without
# a load go.
proc tkl_tile_reset_buffers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # An earlier round of edits made the chain already
  if {[$block findNet tkl_tile_reset_head] ne "NULL"} {
    utl::info FLW 1038 "eco: the tiles' reset pins have their chain already"
    return
  }
  set pins {}
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    set inst [$block findInst $tile]
    if {$inst eq "NULL"} {
      utl::error FLW 1036 "eco: no tile $tile"
    }
    lappend pins [$inst findITerm rst_n]
  }

  # Walk back from tile 0's pin through buffers and inverters to the gate
  # that drives the tree, counting the inversions. The chain starts at a copy
  # of that gate on the same inputs, so that no net of the tree gains a load
  # or a new route: an sg13g2_inv_4 after the sg13g2_buf_8 next to the gate
  # left the core reset's enable into u_regs' gate at -0.062 ns on the
  # routed level (r136, its net 108 to 161 fF), and one after the first
  # sg13g2_buf_16 at -0.745 ns, with the recovery into beat_data at
  # -0.322 ns, since that 1.5 mm net was routed again (r137); r132 read
  # +0.062 ns.
  set root ""
  set inversions 0
  set net [[lindex $pins 0] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 1036 "eco: the tiles' reset net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      if {[regexp {^sg13g2_inv_} $master]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set root $driver
      break
    }
  }
  if {$root eq ""} {
    utl::error FLW 1036 "eco: no gate found ahead of the tiles' reset tree"
  }
  # Every tile's pin must hang on the same tree
  foreach pin $pins {
    set walk [$pin getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      if {[$walk getName] eq [$net getName]} break
      set driver "NULL"
      foreach iterm [$walk getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 1036 "eco: [[$pin getInst] getName]/rst_n does not hang on the tree of [$net getName]"
      }
      set walk [[[$driver getInst] findITerm A] getNet]
    }
  }
  set gate [$root getInst]
  set box [$gate getBBox]
  set root_x [expr {[$box xMin] / double($units)}]
  set root_y [expr {[$box yMin] / double($units)}]
  utl::info FLW 1037 [format "eco: tiles' reset tree from %s (%s) at %.0f, %.0f um, %d inversions from there to the pins" \
    [$gate getName] [[$gate getMaster] getName] $root_x $root_y $inversions]

  # A copy of the gate on the same inputs, then an inverter or a buffer
  set copy [odb::dbInst_create $block [$gate getMaster] tkl_tile_reset_gate]
  $copy setLocation [expr {round($root_x * $units)}] [expr {round($root_y * $units)}]
  $copy setPlacementStatus PLACED
  foreach iterm [$gate getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial] || ![$iterm isInputSignal]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input
  }
  set copy_net [odb::dbNet_create $block tkl_tile_reset_gate_net]
  [$copy findITerm [[$root getMTerm] getName]] connect $copy_net
  set old_nets {}
  set head [odb::dbNet_create $block tkl_tile_reset_head]
  if {$inversions % 2} {
    set first [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] tkl_tile_reset_inv]
    set output Y
  } else {
    set first [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] tkl_tile_reset_drv]
    set output X
  }
  $first setLocation [expr {round($root_x * $units)}] [expr {round($root_y * $units)}]
  $first setPlacementStatus PLACED
  [$first findITerm A] connect $copy_net
  [$first findITerm $output] connect $head
  foreach pin $pins {
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
    $pin connect $head
  }

  # Remove the tree's buffers that no longer drive a load, and the diodes
  # that stood beside the tiles' pins on their nets: the pins' new nets get
  # diodes of their own (flow/macro_antennas.tcl)
  set extra [lsort -unique $old_nets]
  set removed 0
  set todo $extra
  while {[llength $todo]} {
    set name [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set old [$block findNet $name]
    if {$old eq "NULL"} continue
    set loads 0
    set driver "NULL"
    set diodes {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$old getBTerms]] || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    incr removed
    lappend extra [$input getName]
    lappend todo [$input getName]
  }
  set ::tkl_eco_extra_nets [lsort -unique [concat [expr {[info exists ::tkl_eco_extra_nets] ? $::tkl_eco_extra_nets : {}}] $extra]]

  # Repeaters along the chain, each inserted between the last one and the
  # pins beyond it
  set pin_y {}
  set pin_x {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend pin_x [expr {[$box xMin] / double($units)}]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set strip_x [expr {[lindex $pin_x 0] - 20.0}]
  set column_x $root_x
  set stops [list [list $column_x [lindex $pin_y 0] 0] [list $strip_x [lindex $pin_y 0] 0]]
  for {set tile 1} {$tile < 4} {incr tile} {
    set halfway [expr {([lindex $pin_y [expr {$tile - 1}]] + [lindex $pin_y $tile]) / 2.0}]
    lappend stops [list $strip_x $halfway $tile] [list $strip_x [lindex $pin_y $tile] $tile]
  }
  set count 0
  foreach stop $stops {
    lassign $stop x y first
    set loads [lmap pin [lrange $pins $first end] {sta::find_pin "[[$pin getInst] getName]/rst_n"}]
    set net [get_nets -of_objects [lindex $loads 0]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name tkl_tile_reset_buf -net_name tkl_tile_reset_net
    incr count
  }
  utl::info FLW 1038 "eco: the tiles' reset pins moved from [llength [lsort -unique $old_nets]] nets of the tree to a chain of $count buffers; $removed of the tree's buffers left without a load removed"
}

proc tkl_eco_edits {} {
  if {[info exists ::env(TKL_ECO_TILE_RESETS)] && $::env(TKL_ECO_TILE_RESETS)} {
    tkl_tile_reset_buffers
  }
  tkl_swap_hold_buffers
  tkl_size_setup_paths 0.05
  tkl_delay_hold_pins 0.01 1.0
}
