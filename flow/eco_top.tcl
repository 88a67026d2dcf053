# Top ECO edits

# Move tie cells beside the macro pins they hold
# Legalization left some SRAM test-pin ties up to a few hundred um from their
# pins, and the wire breaks the pins' own slew limit (0.85 ns against 0.6 on
# u_raw0 A_BIST_BM[33] in r52). Each tie with a single macro load whose
# slew passes 0.3 ns is moved beside that pin, outside the macro's edge that
# carries it. With all 1,000 such ties moved into the SRAMs' pin rows, the
# round's detailed routing started from 29,057 violations and took 45
# minutes (r58).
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
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
      set y [expr {[$macro_box yMin] - 5 * $units}]
    } else {
      set y [expr {[$macro_box yMax] + 5 * $units}]
    }
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($units)}]
    if {$distance < 20} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 996 "eco: $moved macro ties moved beside their pins"
}
