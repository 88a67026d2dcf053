# Pin placement for both levels

# Hooks run inside a procedure, so the procedures below share globals
set ::pitch_y 0.42
set ::pitch_x 0.48
set ::spacing 2

set block [ord::get_db_block]

# Count the lanes from the sample ports, since the RTL sets LANES
proc port_bits {block prefix} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match "$prefix\\\[*" [$bterm getName]]} { incr count }
  }
  return $count
}
if {$::env(DESIGN_NAME) eq "tkl_tile"} {
  set ::lanes [expr {[port_bits $block smp_data] / 10 - 2}]
} else {
  set ::lanes [expr {[port_bits $block adc_data] / 40}]
}
if {$::lanes < 1} {
  utl::error FLW 931 "pins: no sample ports to count the lanes from"
}
utl::info FLW 932 "pins: $::lanes lanes a tile"

set die [$block getDieArea]
set units [$block getDefUnits]
set ::die_width [expr {double([$die xMax]) / $units}]
set ::die_height [expr {double([$die yMax]) / $units}]
set die_width $::die_width
set die_height $::die_height
set lanes $::lanes

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Place a row of pins on one edge, centred on a coordinate along it
proc place_row {names edge centre {layer ""}} {
  global pitch_x pitch_y spacing die_width die_height
  if {$edge eq "west" || $edge eq "east"} {
    set step [expr {$spacing * $pitch_y}]
    set default Metal3
  } else {
    set step [expr {$spacing * $pitch_x}]
    set default Metal2
  }
  if {$layer eq ""} {
    set layer $default
  }
  set start [expr {$centre + $step * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start - $index * $step}]
    switch $edge {
      west  { set location [list 0 [on_track $along $pitch_y]] }
      east  { set location [list $die_width [on_track $along $pitch_y]] }
      north { set location [list [on_track [expr {2 * $centre - $along}] $pitch_x] $die_height] }
      south { set location [list [on_track [expr {2 * $centre - $along}] $pitch_x] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Lane centre from the tile's north edge; lanes 1 to LANES face the own pads
proc lane_offset {lane tile_height} {
  global lanes
  set pad_pitch [expr {$tile_height / $lanes}]
  if {$lane == 0} { return [expr {0.25 * $pad_pitch}] }
  if {$lane == $lanes + 1} { return [expr {$tile_height - 0.25 * $pad_pitch}] }
  return [expr {($lane - 0.5) * $pad_pitch}]
}

# Bus bits, most significant first
proc bus {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

if {$::env(DESIGN_NAME) eq "tkl_tile"} {
  set pad_pitch [expr {$die_height / $lanes}]

  # Sample lanes, north to south
  for {set lane 0} {$lane < $lanes + 2} {incr lane} {
    set names {}
    for {set bit 9} {$bit >= 0} {incr bit -1} {
      lappend names "smp_data\[[expr {10 * $lane + $bit}]\]"
    }
    place_row $names west [expr {$die_height - [lane_offset $lane $die_height]}]
  }

  # Configuration bus in the gaps between the northern lanes
  set cfg [concat {cfg_write cfg_read} [bus cfg_addr 12] [bus cfg_wdata 32] [bus cfg_rdata 32]]
  set third [expr {([llength $cfg] + 2) / 3}]
  for {set gap 1} {$gap <= 3} {incr gap} {
    set names [lrange $cfg [expr {($gap - 1) * $third}] [expr {$gap * $third - 1}]]
    place_row $names west [expr {$die_height - $gap * $pad_pitch}]
  }

  # Clock, reset and control in the gap nearest mid-height
  set middle_gap [expr {$die_height - ($lanes / 2) * $pad_pitch}]
  place_row {clk rst_n tile_index[1] tile_index[0] smp_strobe smp_start} west $middle_gap

  # Scan inputs in the southern gap
  set south_gap [expr {$die_height - ($lanes - 1) * $pad_pitch}]
  place_row [concat {scan_en scan_mode} [bus scan_in 4]] west $south_gap

  # Results at mid-height on the east edge, scan outputs to the south
  set results [concat {tile_done} [bus tile_trk_valid 2] [bus tile_trk_data 64]]
  place_row $results east [expr {$die_height / 2}]
  place_row [bus scan_out 4] east $south_gap
} else {
  # Samples beside their tile's lanes
  foreach place $::env(TKL_TILE_PLACES) {
    lassign [split $place :] name x y
    set tile_y($name) $y
  }
  set tile_height $::env(TKL_TILE_HEIGHT)
  for {set pad 0} {$pad < 4 * $lanes} {incr pad} {
    set tile "u_tile[expr {$pad / $lanes}]"
    set lane [expr {$pad % $lanes + 1}]
    set names {}
    for {set bit 9} {$bit >= 0} {incr bit -1} {
      lappend names "adc_data\[[expr {10 * $pad + $bit}]\]"
    }
    set centre [expr {$tile_y($tile) + $tile_height - [lane_offset $lane $tile_height]}]
    place_row $names west $centre
  }

  # Strobe, start, clock and reset at the middle of the west edge
  place_row {adc_strobe adc_start clk rst_n} west [expr {$die_height / 2}]

  # APB on the north edge and scan on the south edge, over the logic column
  # Tiles reach the core's north and south edges, so pins over a tile would
  # leave their buffers and the pclk tree's root with no row nearby.
  lassign $::env(TKL_LOGIC_X) logic_left logic_right
  set logic_centre [expr {($logic_left + $logic_right) / 2}]
  set apb [concat {pclk presetn apb_psel apb_penable apb_pwrite} [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_prdata 32] {apb_pready apb_pslverr}]
  place_row $apb north $logic_centre

  # Streams on the east edge, on Metal5 since their wires cross the SRAM column
  set streams [concat [bus trk_data 32] {trk_valid trk_ready l1a raw_valid raw_ready} [bus raw_data 64]]
  place_row $streams east [expr {$die_height / 2}] Metal5

  set scan [concat {scan_en scan_mode} [bus scan_in 8] [bus scan_out 8]]
  place_row $scan south $logic_centre
}
