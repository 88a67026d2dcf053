# Tile views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the flow's constraints without the clock driver
set ::tkl_views 1
read_sdc $::env(TKL_FLOW_SDC)

# Hold the reset bypass of scan test off
# With scan_mode free the view carries rst_n through the bypass to every
# register's reset, 8 ns too late for the top in mode func. In mode shift the
# top holds the resets at their ports, so no path needs the bypass, while
# scan_en stays free for the shift paths.
set_case_analysis 0 [get_ports scan_mode]
if {[string index $::env(ABSTRACT_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Take the routed tile's extracted parasitics where the source has them
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the timing view of the one corner loaded
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name tkl_tile_$corner $::env(TKL_VIEWS)/tkl_tile_$corner.lib

# Write the abstract, then drop its Metal5 obstruction
# The tile routes no signal above Metal4, and a Metal5 obstruction over the
# whole tile stops the top's grid from landing vias on the supply straps.
set lef $::env(TKL_VIEWS)/tkl_tile.lef
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  utl::error FLW 921 "abstract: $lef has no obstruction section"
}
set obstructions [string range $text $start end]
set count [regsub {\n\s*LAYER Metal5 ;\n(\s*RECT[^\n]*;\n)+} $obstructions "\n" obstructions]
if {$count != 1} {
  utl::error FLW 922 "abstract: expected one Metal5 obstruction in $lef, found $count"
}
# Open the Metal4 corridors that the tile keeps free for the top
set units [[ord::get_db_block] getDefUnits]
set corridors {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal4"} continue
  lappend corridors [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
}
set corridors [lsort -real -index 0 $corridors]
if {![regexp {\n\s*LAYER Metal4 ;\n\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n} $obstructions whole x1 y1 x2 y2]} {
  utl::error FLW 923 "abstract: $lef has no single Metal4 obstruction to open corridors in"
}
set rects ""
set left $x1
foreach corridor $corridors {
  lassign $corridor from to
  append rects "     RECT  $left $y1 $from $y2 ;\n"
  set left $to
}
append rects "     RECT  $left $y1 $x2 $y2 ;\n"
set obstructions [string map [list $whole "\n    LAYER Metal4 ;\n$rects"] $obstructions]
utl::info FLW 924 "abstract: [llength $corridors] Metal4 corridors left open"

set text "[string range $text 0 [expr {$start - 1}]]$obstructions"
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
