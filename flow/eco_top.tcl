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

# Size up the buffers that carry the reset to the tiles
# In mode shift rst_n reaches the tiles' registers straight from the port,
# within one core period. Flat timing of r69 took 4.0 to 5.2 ns to the tile
# pins through sg13g2_buf_1 and sg13g2_buf_2 stages and 3.4 ns inside, while
# the tile's own view allows the top far more at the pin.
proc tkl_size_reset_buffers {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set sized 0
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    set net [[[$block findInst $tile] findITerm rst_n] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} break
      if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $driver swapMaster $strong
        incr sized
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  utl::info FLW 948 "eco: $sized buffers on the tiles' reset made sg13g2_buf_8"
}
