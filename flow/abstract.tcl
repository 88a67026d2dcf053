# Tile views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the flow's constraints without the clock driver
set ::tkl_views 1
read_sdc $::env(TKL_FLOW_SDC)
if {[string index $::env(ABSTRACT_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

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
set text "[string range $text 0 [expr {$start - 1}]]$obstructions"
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
