# Estimates scaled to the extraction

# Pick every nth routed two-pin signal net, with its pins' distance in um
proc tkl_sample_nets {step} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sample {}
  set index 0
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
    if {[llength [$db_net getBTerms]] || [llength [$db_net getITerms]] != 2} continue
    if {[incr index] % $step} continue
    lassign [lmap iterm [$db_net getITerms] {$iterm getBBox}] first second
    set distance [expr {(abs([$first xCenter] - [$second xCenter]) + abs([$first yCenter] - [$second yCenter])) / double($units)}]
    lappend sample [list [sta::find_net [$db_net getName]] $distance]
  }
  return $sample
}

# Sum the wire capacitance of some nets at each corner
proc tkl_wire_caps {sample corners} {
  set sums [dict create]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set sum 0.0
    foreach item $sample {
      set sum [expr {$sum + [[lindex $item 0] wire_capacitance $scene max]}]
    }
    dict set sums $corner $sum
  }
  return $sums
}

# Scale each corner's wire and layer values by extracted over estimated
# Sign-off's extraction of the routed top held 1.5 times the wire
# capacitance that placement estimates give the same nets at the slow corner
# (r73t), and up to four times on nets that detour over the tiles. Repairs on
# the stock values passed paths and limits that then failed once routed.
# Resistance takes the same factor, since most of the excess is length. Two-pin
# nets are estimated here from their pins' distance, as the placement
# estimate does, since estimate_parasitics would leave the estimator tracking
# every later edit (EST-0104 at the first buffer) and a single net's estimate
# crashes before it.
proc tkl_calibrate_estimates {corners} {
  set sample [tkl_sample_nets 5]
  set extracted [tkl_wire_caps $sample $corners]
  set length 0.0
  foreach item $sample {
    set length [expr {$length + [lindex $item 1] * 1e-6}]
  }

  set tech [ord::get_db_tech]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set resistance [est::wire_signal_resistance $scene]
    set capacitance [est::wire_signal_capacitance $scene]
    set ratio [expr {[dict get $extracted $corner] / ($length * $capacitance)}]
    if {$ratio < 1.0 || $ratio > 4.0} {
      utl::error FLW 945 [format "eco: extracted over estimated wire capacitance %.2f at %s, outside 1 to 4" $ratio $corner]
    }
    est::set_h_wire_signal_rc_cmd $scene [expr {$resistance * $ratio}] [expr {$capacitance * $ratio}]
    est::set_v_wire_signal_rc_cmd $scene [expr {$resistance * $ratio}] [expr {$capacitance * $ratio}]
    set resistance [est::wire_clk_resistance $scene]
    set capacitance [est::wire_clk_capacitance $scene]
    est::set_h_wire_clk_rc_cmd $scene [expr {$resistance * $ratio}] [expr {$capacitance * $ratio}]
    est::set_v_wire_clk_rc_cmd $scene [expr {$resistance * $ratio}] [expr {$capacitance * $ratio}]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set resistance [est::layer_resistance $layer $scene]
      set capacitance [est::layer_capacitance $layer $scene]
      est::set_layer_rc_cmd $layer $scene [expr {$resistance * $ratio}] [expr {$capacitance * $ratio}]
    }
    utl::info FLW 946 [format "eco: %s corner, %d two-pin nets over %.0f mm, extracted over estimated wire capacitance %.2f, estimates scaled by it" \
      $corner [llength $sample] [expr {$length * 1e3}] $ratio]
  }
}
