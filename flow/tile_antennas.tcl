# Antenna diodes at the tile edges

# The tile's abstract carries no antenna values, so the global router cannot
# see the gate area behind a tile input or the wire that a tile output drives
# across the top. Put a diode beside each tile input pin and beside each gate
# input that a tile output drives, then legalize them.
set block [ord::get_db_block]
set units [$block getDefUnits]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 951 "antennas: no sg13g2_antennanp in the libraries"
}

proc add_diode {block diode net x y} {
  set name "tile_antenna_[incr ::tile_antenna_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

set ::tile_antenna_count 0
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tkl_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # Tile input: beside its pin, outside the tile
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set tile [$inst getBBox]
      if {[$box xMin] <= [$tile xMin]} {
        set x [expr {[$tile xMin] - round(3.0 * $units)}]
      } else {
        set x [expr {[$tile xMax] + round(1.5 * $units)}]
      }
      add_diode $block $diode $net $x [$box yMin]
      incr added
      continue
    }

    # Tile output: beside every gate input it drives
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      set box [[$load getInst] getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin]
      incr added
    }
  }
}
utl::info FLW 952 "antennas: $added diodes added at the tile edges"

# Legalize with the level's own reach, since the feeder strip is full beside the tiles' west pins
set legalize {}
if {[info exists ::env(TKL_LEGALIZE_ARGS)]} {
  set legalize $::env(TKL_LEGALIZE_ARGS)
}
detailed_placement {*}$legalize
check_placement -verbose
global_connect
