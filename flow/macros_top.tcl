# Tile and SRAM placement

set block [ord::get_db_block]
set units [$block getDefUnits]

# Place a macro by odb, since place_macro checks a turned macro at its unturned size
proc put {inst x y orient} {
  global units
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# Instance name up to the first hierarchy separator
proc owner {inst} {
  return [lindex [split [$inst getName] "./"] 0]
}

# Collect macros by master
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict set found [owner $inst] $inst
}

# Tiles, north to south in R0
foreach place $::env(TKL_TILE_PLACES) {
  lassign [split $place :] name x y
  if {![dict exists $found $name]} {
    utl::error FLW 911 "macros: no hardened tile named $name"
  }
  set inst [dict get $found $name]
  if {[[$inst getMaster] getName] ne "tkl_tile"} {
    utl::error FLW 912 "macros: $name is a [[$inst getMaster] getName], not a tkl_tile"
  }
  put $inst $x $y R0
  dict unset found $name
}

# SRAMs, one column turned so that their pins face west into the logic column
foreach place $::env(TKL_SRAM_PLACES) {
  lassign [split $place :] name master x y
  if {![dict exists $found $name]} {
    utl::error FLW 913 "macros: no SRAM under $name"
  }
  set inst [dict get $found $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 914 "macros: $name holds a [[$inst getMaster] getName], not a $master"
  }
  put $inst $x $y $::env(TKL_SRAM_ORIENT)
  dict unset found $name
}

# Fail on a macro that the outline does not place
if {[dict size $found]} {
  utl::error FLW 915 "macros: no place for [dict keys $found]"
}

# Soft blockages over the channels and end strips beside the tiles
# Global placement leaves these rows free, so that the clock tree's buffers
# and the repairs can be legalized there. A buffer over a tile otherwise lies
# beyond the legalizer's reach from any row.
set core [$block getCoreArea]
set boxes {}
foreach place $::env(TKL_TILE_PLACES) {
  set name [lindex [split $place :] 0]
  foreach inst [$block getInsts] {
    if {[owner $inst] eq $name} { lappend boxes [$inst getBBox] }
  }
}
set boxes [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $boxes]
set top_edge [$core yMax]
foreach box $boxes {
  if {$top_edge > [$box yMax]} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $top_edge]
    $blockage setSoft
  }
  set top_edge [$box yMin]
}
if {$top_edge > [$core yMin]} {
  set blockage [odb::dbBlockage_create $block [[lindex $boxes end] xMin] [$core yMin] \
    [[lindex $boxes end] xMax] $top_edge]
  $blockage setSoft
}
utl::info FLW 916 "macros: soft blockages over [llength $boxes] tiles' channels and end strips"
