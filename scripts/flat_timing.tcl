# Flat timing of the macro

set started [clock seconds]
set failures {}
set figures {}
set crossing {}
set tiles {}
set clock_lines {}
set unannotated ""
set partial ""
set spef_warnings 0
set loadless 0

# Print progress with the time since the start
proc progress {message} {
  puts [format "flat: %4ds  %s" [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

# Record a failure and print it at once
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
  flush stdout
}

# Format seconds in ns
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Write the summary with what is known so far
proc write_summary {} {
  global estimate mode corner failures figures crossing tiles clock_lines unannotated partial loadless spef_warnings stem verdict
  set verdict [expr {[llength $failures] ? "FAIL" : ($estimate ? "ESTIMATE" : "PASS")}]
  set summary [open $stem.summary w]
  puts $summary "Mode $mode, corner $corner[expr {$estimate ? ", ESTIMATE from placement parasitics, not a flat timing result" : ""}]"
  puts $summary "Netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TILE_NETLIST)"
  puts $summary "SPEF: $::env(FLAT_TOP_SPEF), $::env(FLAT_TILE_SPEF) for each tile"
  puts $summary "Drivers unannotated: [expr {$unannotated eq "" ? "unknown" : "$unannotated ($loadless without a load)"}], partially: [expr {$partial eq "" ? "unknown" : $partial}], SPEF warnings: $spef_warnings"
  foreach check {setup hold} {
    if {[dict exists $figures $check] && [llength [dict get $figures $check]]} {
      lassign [dict get $figures $check] worst total
      puts $summary [format "%-5s  WNS %8s ns  TNS %10s ns" $check $worst $total]
    } else {
      puts $summary [format "%-5s  no figure" $check]
    }
  }
  foreach tile $tiles {
    foreach check {setup hold} {
      if {[dict exists $crossing $tile $check]} {
        lassign [dict get $crossing $tile $check] slack start endpoint
        puts $summary [format "%-5s  across %-7s %8s ns  %s -> %s" $check $tile $slack $start $endpoint]
      }
    }
  }
  if {[llength $clock_lines]} {
    puts $summary [format "%-6s %-8s %6s %8s %8s %8s" Clock Group Sinks Min Max Skew]
    puts $summary [join $clock_lines \n]
  }
  foreach message $failures {
    puts $summary "FAIL: $message"
  }
  puts $summary "FLAT $verdict $mode $corner"
  close $summary
}

# Stop at a failure that leaves nothing further to time
proc stop {message} {
  fail $message
  write_summary
  puts "FLAT FAIL $::mode $::corner"
  exit 1
}

# Run one part and keep going after its error, so that every failure is listed
proc part {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$name: [string trim $message]"
    return 0
  }
  return 1
}

# Read the settings of this session
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set out $::env(FLAT_OUT)
file mkdir $out
set stem [file join $out flat_${mode}_${corner}]
set report [open $stem.rpt w]
if {$estimate} {
  puts $report "ESTIMATE: placement parasitics, not a flat timing result"
}
progress "mode $mode, corner $corner[expr {$estimate ? ", placement estimates (not a flat timing result)" : ""}]"

# Choose the views of the corner
# The kit has no fast standard-cell view at -55 C, so the fast corner takes
# the platform's 1.32 V -40 C view as the flow does, beside the SRAMs' -55 C.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
switch -- $corner {
  slow {
    set libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set libs [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL: corner $corner is neither slow nor fast"
    exit 1
  }
}
foreach sram $srams {
  lappend libs $sram_lib/${sram}_$sram_corner.lib
}
set sdc flow/sdc/tkl_top.$mode.sdc

# Check every input before reading any
foreach file [concat $libs [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing file $file"
  }
}

# Check that each SPEF belongs to its level
foreach {file design} [list $::env(FLAT_TOP_SPEF) tkl_top $::env(FLAT_TILE_SPEF) tkl_tile] {
  if {![file isfile $file]} continue
  set handle [open $file]
  set head [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> found]} {
    fail "$file has no *DESIGN line"
  } elseif {$found ne $design} {
    fail "$file is the SPEF of $found, not of $design"
  }
}
if {[llength $failures]} {
  stop "[llength $failures] inputs are missing or wrong"
}

# Read the views and netlists
progress "reading Liberty"
foreach lib $libs {
  read_liberty $lib
}
progress "reading $::env(FLAT_TILE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
if {![part "netlist" {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -no_black_boxes tkl_top

  # Ask for the top's cells, since link_design only warns when a module is missing
  get_cells *
}]} {
  stop "the netlists do not link"
}

# Find the tiles
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "tkl_tile"} {
    lappend tiles [get_full_name $inst]
  }
}
set tiles [lsort $tiles]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
  fail "expected tile instances u_tile0 to u_tile3, found {$tiles}"
}

# Check that every leaf instance has a Liberty cell
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
progress "linked $leaves leaf instances, [llength $tiles] tiles"
puts $report "Leaf instances: $leaves"
puts $report "Tiles: $tiles"
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
}

# Read the parasitics of each level, with the warnings counted
proc read_parasitics {} {
  set warnings 0
  set spefs [list top $::env(FLAT_TOP_SPEF)]
  foreach tile $::tiles {
    lappend spefs $tile $::env(FLAT_TILE_SPEF)
  }
  foreach {path file} $spefs {
    progress "reading $file for $path"
    sta::redirect_string_begin
    set code [catch {
      if {$path eq "top"} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    } message]
    set text [sta::redirect_string_end]
    if {$code} {
      fail "$file for $path is unreadable: [string trim $message]"
      continue
    }
    set count [regexp -all -line {^Warning} $text]
    incr warnings $count
    if {$count} {
      puts $::report "SPEF warnings, $file for $path: $count"
      puts $::report [join [lrange [split [string trim $text] \n] 0 19] \n]
    }
  }
  return $warnings
}
set spef_warnings [read_parasitics]
progress "SPEF warnings: $spef_warnings"

# Read the constraints
# The port budgets in the SDC count from the built tree only once
# clock_tree_built is set. The SPEFs are read again afterwards because a
# set_load after read_spef is timed wrongly until the parasitics are reread.
set ::clock_tree_built 1

# Port budgets from the top's own registers, as at sign-off of the top
# The SDC counts each port budget from the register nearest the mean clock
# arrival (at_mean_arrival). At sign-off of the top the tiles are macros, so
# that mean takes in the top's registers alone; in the flat view it took in
# the tiles' registers as well and chose a tile register 0.8 ns ahead of the
# top's own reference (r89t: hold -0.042 ns from trk_ready in the flat view,
# +0.078 ns or more at sign-off). So the registers inside a tile are left
# out of the list that the mean reads while the SDC is read, and a reference
# inside a tile fails below.
rename ::sta::all_registers ::sta::tkl_all_registers
proc ::sta::all_registers {args} {
  set found [::sta::tkl_all_registers {*}$args]
  if {[info level] < 2 || ![string match *latencies [lindex [info level -1] 0]]
      || [uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set own {}
  foreach pin $found {
    set name [get_full_name $pin]
    set inside 0
    foreach tile $::tiles {
      if {[string first "$tile/" $name] == 0} { set inside 1; break }
    }
    if {!$inside} { lappend own $pin }
  }
  return $own
}
progress "reading $sdc"
if {![part "constraints" {read_sdc $sdc}]} {
  stop "$sdc does not read"
}
set_propagated_clock [all_clocks]
set spef_warnings [read_parasitics]

# Fail on any SPEF warning
# The reader drops a line that names a pin or net missing from the netlist,
# and with it the resistors through that node, which can cut a net in two.
if {$spef_warnings} {
  fail "$spef_warnings SPEF warnings, first ones in [file tail $stem.rpt]"
}

# Record the registers that the port budgets count from, none inside a tile
puts $report "\nPort budget reference pins"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report "  [string map {, {: }} $key]"
  foreach tile $tiles {
    if {[string first "$tile/" [lindex [split $key ,] 1]] == 0} {
      fail "port budget reference [lindex [split $key ,] 1] lies inside $tile, not among the top's own registers"
    }
  }
}
if {![array size ::clock_arrival::chosen]} {
  fail "no port budget reference was chosen"
}

# Check the annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
regexp -line {^Found (\d+) unannotated drivers\.} $annotation -> unannotated
regexp -line {^Found (\d+) partially unannotated drivers\.} $annotation -> partial
puts $report "\nParasitic annotation\n[string trim $annotation]"

# List the loads of a driver's net across the tile edges
# Every leaf pin that is not an output and every port of the macro that is
# not an input counts as a load. The driver's wire arcs are counted as well,
# so that a load the pin walk misses still shows.
proc net_loads {driver} {
  set loads {}
  set others 0
  set own [get_full_name $driver]
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_full_name $pin] eq $own} continue
    incr others
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
      if {$direction ne "input"} {
        lappend loads "[get_full_name $pin] (output port)"
      }
    } elseif {[$pin is_leaf] && $direction ne "output"} {
      lappend loads "[get_full_name $pin] (input pin)"
    }
  }
  $pins finish
  set arcs 0
  foreach vertex [$driver vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr arcs
      }
    }
    $edges finish
  }
  if {$arcs && ![llength $loads]} {
    lappend loads "$arcs wire arcs"
  }
  return [list $loads $others]
}

# Name the net on a pin, through the terminal for a port of the macro
proc net_name {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return [expr {$net eq "NULL" ? "no net" : "net [get_full_name $net]"}]
}

# Sort the unannotated drivers by their loads
# A driver whose net has no input pin and no output port starts no path, so
# it is listed but passes. Every other one fails the run.
set loadless 0
set loaded {}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
set names [lsearch -all -inline -not [lmap line [split $listed \n] {string trim $line}] {}]
puts $report "\nUnannotated drivers by load"
foreach name $names {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend loaded "$name (not in the netlist)"
    puts $report "  $name  not in the netlist"
    continue
  }
  lassign [net_loads $driver] loads others
  if {[llength $loads]} {
    lappend loaded "$name -> [lindex $loads 0]"
    puts $report "  $name  [llength $loads] loads, first [lindex $loads 0]"
  } else {
    incr loadless
    puts $report "  $name  no load, [net_name $driver], $others other pins"
  }
}
puts $report "Unannotated drivers without a load: $loadless, with a load: [llength $loaded]"
if {$unannotated eq "" || $partial eq ""} {
  fail "report_parasitic_annotation gave no driver counts"
} else {
  if {[llength $names] != $unannotated} {
    fail "read [llength $names] unannotated driver names of $unannotated"
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] unannotated drivers with a load, first [lrange $loaded 0 2]"
  }
  if {$partial > 0} {
    set first [lrange [regexp -all -inline -line {^ \S.*$} [lindex [regexp -inline {partially unannotated drivers\.\n(.*)} $annotation] 1]] 0 2]
    fail "$partial partially unannotated drivers, first [lmap line $first {string trim $line}]"
  }
}
progress "annotation: [expr {$unannotated eq "" ? "?" : $unannotated}] unannotated ($loadless without a load), [expr {$partial eq "" ? "?" : $partial}] partially unannotated drivers"

# Measure the clock arrival at the register clock pins of each tile
# The arrivals are taken without the derate, so that they compare with the
# figures of each level. all_registers counts the SRAMs too, since their
# views have clock-to-output arcs, so they are left out.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
progress "clock arrivals"
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latency {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $srams} continue
    set vertex [lindex [$pin vertices] 0]

    # Take the pin's active edge from the register's clock-to-output arc
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    if {$active eq ""} continue

    # Latest arrival of this clock, less its source edge
    set found ""
    set paths [$vertex path_iterator $active max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [split [$path tag]]
      if {[lindex $tag 3] ne $name || [lindex $tag 5] ne "(clock"} continue
      set edge_time [$clock time [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]]
      set time [expr {[$path arrival] - $edge_time}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} continue
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni $tiles} {
      set group top
    }
    dict lappend latency $group $found
  }
  if {![dict size $latency]} {
    fail "clock $name reaches no register"
    continue
  }
  dict for {group times} $latency {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend clock_lines [format "%-6s %-8s %6d %8s %8s %8s" $name $group [llength $times] [ns $low] [ns $high] [ns [expr {$high - $low}]]]
  }
}
puts $report "\nClock arrival at register clock pins, ns, without derate"
puts $report [format "%-6s %-8s %6s %8s %8s %8s" Clock Group Sinks Min Max Skew]
puts $report [join $clock_lines \n]

# Derate for on-chip variation as sign-off does
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Report the worst slack and TNS
progress "slack"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) > 1.0} {
    fail "$check has no constrained path (worst slack $worst)"
    dict set figures $check {}
    continue
  }
  dict set figures $check [list [ns $worst] [ns $total]]
  if {$worst < 0} {
    fail "$check slack [ns $worst] ns, TNS [ns $total] ns"
  }
}

# Find the worst paths across each tile's edge
foreach tile $tiles {
  progress "paths across $tile"
  set edge_pins [get_pins $tile/*]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      fail "no $check path crosses the edge of $tile"
      continue
    }
    set slack [ns [$worst slack]]
    set start [get_full_name [get_property $worst startpoint]]
    set endpoint [get_full_name [get_property $worst endpoint]]
    dict set crossing $tile $check [list $slack $start $endpoint]
    if {$slack < 0} {
      fail "$check across $tile: slack $slack ns from $start to $endpoint"
    }
  }
}

# Report the worst paths across any tile's edge
set all_edges [get_pins -of_objects [get_cells $tiles]]
puts $report "\nWorst setup paths across a tile's edge"
sta::redirect_string_begin
report_checks -path_delay max -through $all_edges -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts $report [sta::redirect_string_end]
puts $report "\nWorst hold paths across a tile's edge"
sta::redirect_string_begin
report_checks -path_delay min -through $all_edges -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts $report [sta::redirect_string_end]

# Report the worst paths of the whole macro
puts $report "\nWorst setup paths"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 3
puts $report [sta::redirect_string_end]
puts $report "\nWorst hold paths"
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
puts $report [sta::redirect_string_end]
close $report

# Write the summary
write_summary
progress "wrote $stem.rpt and $stem.summary"
puts "FLAT $verdict $mode $corner"
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
