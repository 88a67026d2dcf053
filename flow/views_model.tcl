# Timing view of one corner

# Set by the caller: views_level, views_corner, views_sdc, views_spef, views_dir,
# views_propagated

# Read the constraints without any driving cell
# write_timing_model counts an input's driving cell into every arc from that
# input, and the clock's into every arc of the view, while the parent level
# times its own drivers again. Every set_driving_cell of the SDC is dropped
# here, so the arcs start at the pins with an ideal edge.
set ::tkl_views 1
set ::views_dropped 0
rename ::sta::set_driving_cell ::sta::views_set_driving_cell
proc ::sta::set_driving_cell {args} { incr ::views_dropped }
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} { incr ::views_dropped }
if {$views_propagated} {
  set ::clock_tree_built 1
}
set failed [catch {read_sdc $views_sdc} message]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
rename ::sta::set_driving_cell {}
rename ::sta::views_set_driving_cell ::sta::set_driving_cell
if {$failed} {
  utl::error FLW 925 "views: $views_sdc: $message"
}
utl::info FLW 926 "views: $::views_dropped set_driving_cell commands of $views_sdc left out"

# Read the parasitics after the constraints, since OpenSTA times a load set after read_spef wrongly
if {$views_spef ne ""} {
  read_spef $views_spef
} else {
  estimate_parasitics -placement
}

# Hold the reset bypass of scan test off
# With scan_mode free the view carries rst_n through the bypass to every
# register's reset, 8 ns too late for the top in mode func. In mode shift the
# parent holds the resets at their ports, so no path needs the bypass, while
# scan_en stays free for the shift paths.
set_case_analysis 0 [get_ports scan_mode]
if {$views_propagated} {
  set_propagated_clock [all_clocks]
}

# Write the view of the one corner loaded
set_clock_latency -source 0 [all_clocks]
set lib_file $views_dir/${views_level}_$views_corner.lib
write_timing_model -scene $views_corner -library_name ${views_level}_$views_corner $lib_file
if {![file exists $lib_file] || [file size $lib_file] == 0} {
  utl::error FLW 928 "views: write_timing_model wrote no $lib_file"
}

# Measure the mean register latency that the arcs carry, once the view is written
# A timing update ahead of write_timing_model reduces each output's
# parasitics with the SDC's set_load on it, and the view's clock-to-output
# then kept that load (44 ps more on the tile's tile_done at the slow corner).
set arrivals {}
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set arrival [format %.3f [mean_clock_arrival $name $views_corner]]
  lappend arrivals "$name $arrival ns"
  utl::info FLW 927 "views: $views_level $views_corner mean clock arrival $name $arrival ns"
}

# State the latency in the library's comment
# The arcs count from the clock pin, so the chip reads the mean latency here
# when it turns the port budgets, which count from that mean, into delays.
set handle [open $lib_file]
set text [read $handle]
close $handle
set comment "mean clock arrival at the registers [join $arrivals {, }]; no driving cell, no derate"
if {![regsub {\n  comment\s*: "";} $text "\n  comment : \"$comment\";" text]} {
  utl::error FLW 931 "views: $lib_file has no empty comment to fill"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
utl::info FLW 929 "views: wrote $lib_file"
