# Utilization and clock figures of one level

set started [clock seconds]
set failures {}
set utilization ""
set lines {}

# Print progress with the time since the start
proc progress {message} {
  puts [format "clock: %4ds  %s" [expr {[clock seconds] - $::started}] $message]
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

# Write the figures with what is known so far
proc write_figures {} {
  global estimate level corner odb spef failures utilization cells free core_area macro_count macros lines stem verdict
  set verdict [expr {[llength $failures] ? "FAIL" : ($estimate ? "ESTIMATE" : "PASS")}]
  set handle [open $stem.txt w]
  puts $handle "Level $level, corner $corner[expr {$estimate ? ", ESTIMATE from placement parasitics, not a final figure" : ""}]"
  puts $handle "Database: $odb"
  puts $handle "Parasitics: [expr {$estimate ? "estimate_parasitics -placement" : $spef}]"
  if {$utilization ne ""} {
    puts $handle [format "Utilization: %s%% (%.1f um2 of standard cells over %.1f um2, core %.1f um2 less %d macros of %.1f um2)" \
      $utilization $cells $free $core_area $macro_count $macros]
  } else {
    puts $handle "Utilization: no figure"
  }
  if {[llength $lines]} {
    puts $handle "Clock latency in ns at propagated clocks without derate; skew over the registers' late arrivals"
    puts $handle [format "%-5s %9s %6s %10s %10s %7s" Clock Registers Macros "Insert min" "Insert max" Skew]
    puts $handle [join $lines \n]
  }
  foreach message $failures {
    puts $handle "FAIL: $message"
  }
  puts $handle "CLOCK $verdict $level $corner"
  close $handle
}

# Stop at a failure that leaves nothing further to measure
proc stop {message} {
  fail $message
  write_figures
  puts "CLOCK FAIL $::level $::corner"
  exit 1
}

# Find the latency of one clock edge at a pin, its arrival less the source edge
proc latency {pin clock rf side} {
  set name [get_name $clock]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 3] ne $name || [lindex $tag 5] ne "(clock"} continue
    set time [expr {[$path arrival] - [$clock time [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Read the settings of this session
foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_ODB CLOCK_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "1"}]
set odb $::env(CLOCK_ODB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
file mkdir $::env(CLOCK_OUT)
set stem [file join $::env(CLOCK_OUT) clock_${level}_$corner]
progress "$level, corner $corner, $odb[expr {$estimate ? ", placement estimates (not a final figure)" : ""}]"

# Choose the views of the corner and level
# The kit has no fast standard-cell view at -55 C, so the fast corner takes
# the platform's 1.32 V -40 C view as the flow does, beside the SRAMs' -55 C.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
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
switch -- $level {
  tkl_tile {
    set clocks {clk}
  }
  tkl_top {
    set clocks {clk pclk}
    foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
      lappend libs $sram_lib/${sram}_$sram_corner.lib
    }
    if {![info exists ::env(CLOCK_TILE_VIEWS)]} {
      puts "FAIL: CLOCK_TILE_VIEWS is not set"
      exit 1
    }
    lappend libs $::env(CLOCK_TILE_VIEWS)/tkl_tile_$corner.lib
  }
  default {
    puts "FAIL: level $level is neither tkl_tile nor tkl_top"
    exit 1
  }
}
set sdc flow/sdc/$level.func.sdc

# Check every input before reading any
set inputs [concat $libs [list $sdc $odb]]
if {!$estimate} {
  lappend inputs $spef
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    fail "missing file [expr {$file eq "" ? "(no SPEF named)" : $file}]"
  }
}
if {[llength $failures]} {
  stop "[llength $failures] inputs are missing"
}

# Read the level
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  progress "reading $spef"
  read_spef $spef
}

# Read the constraints with the built tree and without the derate
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

# Measure utilization as the outline counts it
# Fill and decap cells are left out, while taps, buffers and clock tree cells
# count as standard cells.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    incr macro_count
    continue
  }
  if {[$master isPad]} continue
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} continue
  set cells [expr {$cells + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set free [expr {$core_area - $macros}]
if {$core_area <= 0 || $free <= 0 || $cells <= 0} {
  fail "no utilization: core $core_area um2, macros $macros um2, cells $cells um2"
} else {
  set utilization [format %.1f [expr {100.0 * $cells / $free}]]
}
if {$level eq "tkl_top" && $macro_count != 10} {
  fail "expected 4 tiles and 6 SRAMs, found $macro_count macros"
}
progress [format "utilization %s%% (%.1f um2 of %.1f um2)" $utilization $cells $free]

# Collect the input pins of the macros
set macro_names {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macro_names [$inst getName] 1
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    lappend macro_pins $pin
  }
}

# Measure the latency at every sink of each clock
progress "clock arrivals"
sta::worst_slack_cmd max
foreach name $clocks {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    fail "$sdc creates no clock $name"
    continue
  }
  set early {}
  set late {}
  set register_late {}

  # Take the register clock pins on the edge that each register samples
  # all_registers counts the SRAMs and tiles too, since their views have
  # clock-to-output arcs, so they are left to the macro pins below.
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} continue
    set vertex [lindex [$pin vertices] 0]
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
    set low [latency $pin $clock $active min]
    set high [latency $pin $clock $active max]
    if {$low eq "" || $high eq ""} continue
    lappend early $low
    lappend late $high
    lappend register_late $high
  }
  set registers [llength $register_late]

  # Take the macro clock pins on the rising edge, on which they sample
  set macro_sinks 0
  foreach pin $macro_pins {
    set low [latency $pin $clock rise min]
    set high [latency $pin $clock rise max]
    if {$low eq "" || $high eq ""} continue
    lappend early $low
    lappend late $high
    incr macro_sinks
  }

  if {!$registers} {
    fail "clock $name reaches no register"
    continue
  }
  set insertion_min [tcl::mathfunc::min {*}$early]
  set insertion_max [tcl::mathfunc::max {*}$late]
  set skew [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_late]}]
  foreach figure [list $insertion_min $insertion_max $skew] {
    if {![string is double -strict $figure] || abs($figure) > 1e-6} {
      fail "clock $name has no usable figure ($figure)"
    }
  }
  lappend lines [format "%-5s %9d %6d %10s %10s %7s" $name $registers $macro_sinks [ns $insertion_min] [ns $insertion_max] [ns $skew]]
  progress "clock $name: $registers registers, $macro_sinks macro pins, insertion [ns $insertion_min] to [ns $insertion_max] ns, skew [ns $skew] ns"
}

# Write the figures
write_figures
progress "wrote $stem.txt"
puts "CLOCK $verdict $level $corner"
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
