# Tile power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on Metal4 and Metal5; the Metal5 straps are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.2 -spacing 3.6 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid tile -layer Metal5 -width 4.0 -spacing 4.0 -pitch 40.32 -offset 10.0
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}

# Metal4 corridors for the top's north-south buses
# The top has only its narrow strips for north-south wires, and its logic lies
# east of the tiles. Every gap between the Metal4 strap pairs in the eastern
# 60% of the tile is kept free of the tile's own Metal4 over the whole tile
# height, and the first and third gaps in the west carry the configuration
# bus beside the feeder. The tile's abstract leaves these corridors open.
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($units)}]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set strap_pitch 50.4
set pair_start 12.0
set pair_end [expr {$pair_start + 1.2 + 3.6 + 1.2}]
set clearance 2.4
set first [expr {$core_left + 0.4 * ($core_right - $core_left)}]
set corridors 0
for {set gap 0} {1} {incr gap} {
  set left [expr {$core_left + $pair_end + $gap * $strap_pitch + $clearance}]
  set right [expr {$core_left + $pair_start + ($gap + 1) * $strap_pitch - $clearance}]
  if {$right > $core_right - $clearance} break
  if {$left < $first && $gap != 0 && $gap != 2} continue
  odb::dbObstruction_create $block $metal4 [expr {round($left * $units)}] [$die yMin] \
    [expr {round($right * $units)}] [$die yMax]
  incr corridors
}
utl::info FLW 941 "pdn: $corridors Metal4 corridors kept free for the top"
