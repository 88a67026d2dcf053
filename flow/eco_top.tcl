# Top ECO edits

# Move tie cells beside the macro pins they hold
# Legalization left some SRAM test-pin ties up to a few hundred um from their
# pins, and the wire breaks the pins' own slew limit (0.85 ns against 0.6 on
# u_raw0 A_BIST_BM[33] in r52). Each tie with a single macro load whose
# slew passes 0.3 ns is moved beside that pin, outside the macro edge nearest
# to it. The SRAMs stand turned with their pins on the west edge, and a tie
# put past the nearer end of the macro instead stayed 365 um from
# u_raw2 A_BM[31] (0.72 ns against 0.595 in the release run r69t). With all
# 1,000 such ties moved into the SRAMs' pin rows, the round's detailed
# routing started from 29,057 violations and took 45 minutes (r58).
proc tkl_eco_edits {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} continue
    set pin [sta::find_pin "[$macro getName]/[[$load getMTerm] getName]"]
    if {[get_property $pin slew_max] < 0.3} continue
    set pin_box [$load getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set master_width [[$inst getMaster] getWidth]
    set edges [list \
      [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - 5 * $units - $master_width}] $y] \
      [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + 5 * $units}] $y] \
      [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - 5 * $units}]] \
      [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + 5 * $units}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($units)}]
    if {$distance < 20} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    utl::info FLW 981 [format "eco: tie %s moved %.0f um to (%.1f, %.1f) beside %s" [$inst getName] $distance \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [get_full_name $pin]]
    incr moved
  }
  utl::info FLW 996 "eco: $moved macro ties moved beside their pins"
  tkl_size_reset_buffers
}

# Size up the cells that carry the reset from rst_n to the tiles
# In mode shift rst_n reaches the tiles' registers straight from the port,
# within one core period. Flat timing of r69 took 4.0 to 5.2 ns to the tile
# pins through sg13g2_buf_1 and sg13g2_buf_2 stages and 3.4 ns inside, while
# the tile's own view allows the top far more at the pin. Sizing only the
# buffers next to the tiles left r89t at -0.203 ns into tile 1 in flat
# timing (7.345 ns against 7.142): the path first runs through an
# sg13g2_buf_1 (0.436 ns) and the bypass gates of the reset block, which that
# walk never reached. So every cell between the port and the tiles' reset
# pins is sized: buffers to sg13g2_buf_8, inverters to sg13g2_inv_4, other
# cells of drive 1 to drive 2. On r89t's netlist and extraction this took
# the four cells of that path from -0.203 to +0.15 ns (sta with
# replace_cell, before legalization and routing).
proc tkl_reset_cone {block} {
  set sequential {^sg13g2_(s?df|dlh|dll|s?lgcp)}
  # Forward from the port through logic
  set forward [dict create]
  set nets [list [[$block findBTerm rst_n] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp $sequential [$master getName]]} continue
      if {[dict exists $forward [$inst getName]]} continue
      dict set forward [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  # Back from the tiles' reset pins, keeping what the port reaches
  set cone [dict create]
  set nets {}
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    lappend nets [[[$block findInst $tile] findITerm rst_n] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $forward $name] || [dict exists $cone $name]} continue
      dict set cone $name $inst
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] }
      }
    }
  }
  return [dict values $cone]
}

proc tkl_size_reset_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized 0
  set cells 0
  foreach inst [tkl_reset_cone $block] {
    incr cells
    set name [[$inst getMaster] getName]
    set target ""
    if {$name in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      set target sg13g2_buf_8
    } elseif {$name in {sg13g2_inv_1 sg13g2_inv_2}} {
      set target sg13g2_inv_4
    } elseif {[regexp {^(sg13g2_\w+)_1$} $name -> family] && [$db findMaster ${family}_2] ne "NULL"} {
      set target ${family}_2
    }
    if {$target eq ""} continue
    $inst swapMaster [$db findMaster $target]
    incr sized
  }
  if {!$cells} {
    utl::error FLW 1009 "eco: no cell between rst_n and the tiles' reset pins"
  }
  utl::info FLW 1010 "eco: $sized of $cells cells between rst_n and the tiles' reset pins sized up"
}
