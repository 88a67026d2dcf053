# Tie cells beside their SRAM pins

# Move each SRAM tie outside the SRAM edge nearest its pin before global
# routing. Placement left them a median 332 um south of their pins, and their
# 327 mm of wire filled the logic column and sent its north-south nets over
# the tiles (r73). The legalization in flow/global_route_top.tcl places them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set moved 0
set distance_total 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "sg13g2_tie*" [$master getName]]} continue

  # Find the single load, which must be an SRAM pin
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq ""} continue
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![string match "RM_IHPSG13_*" [[$macro getMaster] getName]]} continue

  # Pick the macro edge nearest the pin, 5 um outside it
  set pin_box [$load getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {5 * $units}]
  set edges [list \
    [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $gap}] [expr {$y - $height / 2}]] \
    [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $gap - $height}]] \
    [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] edge_gap new_x new_y

  # Move only ties that stand apart from their pin
  set box [$inst getBBox]
  set distance [expr {(abs([$box xMin] - $new_x) + abs([$box yMin] - $new_y)) / double($units)}]
  if {$distance < 20} continue
  $inst setPlacementStatus PLACED
  $inst setLocation $new_x $new_y
  set distance_total [expr {$distance_total + $distance}]
  incr moved
}

utl::info FLW 918 [format "ties: %d SRAM ties moved beside their pins, %.0f um in all" $moved $distance_total]
