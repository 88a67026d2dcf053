# Antenna diodes at the edges of the tiles and SRAMs

# The tile's abstract and the SRAMs' LEFs carry no antenna values for the
# wire and gates inside them, so neither the global router nor check_antennas
# sees that area, and the GDS can break the antenna rule on a net that
# crosses a block's edge while check_antennas passes. An SRAM's own wire
# takes up to 41% of the limit. Each spot below gets an sg13g2_antennanp
# on its net:
# - beside each input pin of a tile or an SRAM, outside the block's edge
#   nearest the pin;
# - beside each gate input that a tile output drives.
# Clock nets (signal type CLOCK) and nets driven by a tie cell are left out:
# the clock tree is built by then, the ECO rounds' clock balancing
# (flow/clock_ports_top.tcl) counts a clock net's loads, and each SRAM tie
# stands beside its pin (flow/macro_ties.tcl). make antennas judges the clock
# nets into the blocks on the GDS.
#
# Each diode carries the pin that it was added for (property tkl_macro_pin).
# tkl_macro_diodes adds a diode only where the spot's net has none for that
# pin and none within 50 um of the spot, so it serves both before global
# routing and in each ECO round after edits that give a block pin a new net,
# such as the tiles' reset chain of flow/eco_last_misses.tcl or a hold
# buffer ahead of an SRAM input. The caller legalizes the new cells. By
# distance alone, a diode that legalization had moved more than 50 um from
# its spot got a second one in the next round: at the SRAMs' crowded edges in
# r143, 25 SRAM inputs ended with 2 to 6 diodes, spread over up to 200 um,
# and the extra wire to them put u_raw2.u_macro/A_DIN[31] (0.66 pF) and
# A_DIN[29] over the slew limit at sign-off.

proc tkl_macro_diode_has {net x y units pin} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set tag [odb::dbStringProperty_find $inst tkl_macro_pin]
    if {$tag ne "NULL" && [$tag getValue] eq $pin} {
      return 1
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= 50 * $units} {
      return 1
    }
  }
  return 0
}

proc tkl_macro_diode_driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Location of a diode just outside the block edge nearest the pin
proc tkl_macro_diode_edge {macro iterm diode units} {
  set pin [$iterm getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set gap [expr {round(1.5 * $units)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc tkl_macro_diodes {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    utl::error FLW 951 "antennas: no sg13g2_antennanp in the libraries"
  }
  set spots {}
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    set tile [expr {$name eq "tkl_tile"}]
    if {!$tile && ![string match "RM_IHPSG13_*" $name]} {
      utl::error FLW 1039 "antennas: block [$inst getName] of $name is neither a tile nor an SRAM"
    }
    incr blocks
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        if {[tkl_macro_diode_driven_by_tie $net]} continue
        lappend spots [list $net {*}[tkl_macro_diode_edge $inst $iterm $diode $units] [expr {$tile ? "tile input" : "SRAM input"}] \
          "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      if {!$tile || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq "sg13g2_antennanp"} continue
        set box [$gate getBBox]
        lappend spots [list $net [$box xMin] [$box yMin] "gate a tile drives" "[$gate getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  if {!$blocks} {
    utl::error FLW 1040 "antennas: the level has no tile or SRAM"
  }

  set counts [dict create "tile input" 0 "SRAM input" 0 "gate a tile drives" 0]
  set kept 0
  set index 0
  foreach spot $spots {
    lassign $spot net x y kind pin
    if {[tkl_macro_diode_has $net $x $y $units $pin]} {
      incr kept
      continue
    }
    while {[$block findInst "macro_antenna_$index"] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $diode "macro_antenna_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst tkl_macro_pin $pin
    dict incr counts $kind
  }
  set added [expr {[dict get $counts "tile input"] + [dict get $counts "SRAM input"] + [dict get $counts "gate a tile drives"]}]
  utl::info FLW 952 [format "antennas: %d spots at %d blocks' edges, %d with a diode already; %d diodes added (%d tile inputs, %d SRAM inputs, %d gates a tile drives)" \
    [llength $spots] $blocks $kept $added \
    [dict get $counts "tile input"] [dict get $counts "SRAM input"] [dict get $counts "gate a tile drives"]]
  return $added
}
