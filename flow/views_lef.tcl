# Abstract of a level

# Set by the caller: views_level, views_dir

set lef $views_dir/$views_level.lef
write_abstract_lef -bloat_occupied_layers $lef

# The top's abstract stands as written
if {$views_level ne "tkl_tile"} {
  utl::info FLW 930 "views: wrote $lef"
  return
}

# Drop the tile's Metal5 obstruction
# The tile routes no signal above Metal4, and a Metal5 obstruction over the
# whole tile stops the top's grid from landing vias on the supply straps.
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
utl::info FLW 930 "views: wrote $lef"
