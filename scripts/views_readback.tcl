# Read-back of the macro's views

set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set lef [expr {[info exists ::env(READBACK_LEF)] ? $::env(READBACK_LEF) : "$views/tkl_top.lef"}]
set lib [expr {[info exists ::env(READBACK_LIB)] ? $::env(READBACK_LIB) : "$views/tkl_top_$corner.lib"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out
puts "readback: tkl_top at corner $corner from $lef and $lib"

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "readback: FAIL $message"
}

# Find the sign-off figures of this corner in mode func
set signoff [glob -nocomplain $::env(READBACK_SIGNOFF)/func/${corner}_*/sta.tsv]
if {[llength $signoff] != 1} {
  utl::error FLW 971 "readback: no single sign-off sta.tsv for corner $corner under $::env(READBACK_SIGNOFF)/func"
}
set cell_lib $platform/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
foreach file [list $lef $lib $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/setRC.tcl $cell_lib] {
  if {![file readable $file]} {
    utl::error FLW 972 "readback: $file is missing"
  }
}

# Read the views as a user would
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef
read_liberty $cell_lib
read_liberty $lib
set master [[ord::get_db] findMaster tkl_top]
if {$master eq "NULL"} {
  utl::error FLW 973 "readback: $lef has no macro tkl_top"
}

# Take the pins and their layers from the abstract
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {![llength $layers]} {
    fail "pin $name of the abstract has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name [lsort -unique $layers]"
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
puts "readback: abstract $width x $height um, [dict size $lef_pins] signal pins, supplies: [join $supplies {; }]"

# List the pins of each edge in order, runs of one bus taken together
set sides {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {[$box xMin] == 0} {
    dict lappend sides west [list [expr {-[$box yMax]}] [$mterm getName] $layer]
  } elseif {[$box xMax] == [$master getWidth]} {
    dict lappend sides east [list [expr {-[$box yMax]}] [$mterm getName] $layer]
  } elseif {[$box yMax] == [$master getHeight]} {
    dict lappend sides north [list [$box xMin] [$mterm getName] $layer]
  } elseif {[$box yMin] == 0} {
    dict lappend sides south [list [$box xMin] [$mterm getName] $layer]
  } else {
    fail "pin [$mterm getName] lies inside the abstract, off every edge"
  }
}
dict for {side pins} $sides {
  set runs {}
  set last ""
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin along name layer
    regsub {\[\d+\]$} $name {} base
    set key "$base $layer"
    if {$key ne $last} {
      lappend runs [list $base $layer $name $name [expr {abs($along) / double($units)}] 1]
      set last $key
    } else {
      lset runs end 3 $name
      lset runs end 5 [expr {[lindex $runs end 5] + 1}]
    }
  }
  puts "readback: [llength $pins] pins on the $side edge, [expr {$side in {west east} ? "north to south" : "west to east"}]:"
  foreach run $runs {
    lassign $run base layer first final start count
    puts [format "readback:   %-12s %3d pins %s to %s on %s from %.2f um" $base $count $first $final $layer $start]
  }
}

# Compare the pins of the abstract with the ports of the timing view
set handle [open $lib]
set text [read $handle]
close $handle
set lib_pins {}
foreach {whole name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
  dict set lib_pins $name $direction
}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    fail "pin $name of the abstract is not in the timing view"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    fail "pin $name is $direction in the abstract and [dict get $lib_pins $name] in the timing view"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name] && $name ni {VDD VSS}} {
    fail "port $name of the timing view has no pin in the abstract"
  }
}
if {![regexp {comment\s*:\s*"mean clock arrival at the registers ([^;]*);} $text whole arrivals]} {
  utl::error FLW 974 "readback: $lib states no mean clock arrival in its comment"
}
foreach {whole clock arrival} [regexp -all -inline {(\w+) ([0-9.]+) ns} $arrivals] {
  set latency($clock) $arrival
}

# Allow for the derates that sign-off applies and the view leaves out
# Sign-off derates cells and nets by 5% early and late, so a port's figure
# there can differ from the view's nominal arcs by up to 10% of its clock and
# data path together, taken as 20% of the longest clock tree path.
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin("} $text [expr {$start + 1}]]]
if {$start < 0 || ![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    $clock_pin whole rise fall]} {
  utl::error FLW 975 "readback: $lib gives clk no max_clock_tree_path"
}
set tree [expr {max($rise, $fall)}]
set tolerance [expr {0.2 * $tree}]
puts [format "readback: the timing view gives clk a clock tree path of up to %.3f ns, so figures agree within %.3f ns" $tree $tolerance]
puts "readback: the timing view gives a mean clock arrival of [join [lmap clock [lsort [array names latency]] {format "%s %.3f ns" $clock $latency($clock)}] {, }]"

# Wrapper with every signal pin wired to a die pin of its own name
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name whole base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper $out/tkl_chip_$corner.v
set handle [open $wrapper w]
puts $handle "module tkl_chip ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base bits} $buses {
  if {[llength $bits]} {
    set high [tcl::mathfunc::max {*}$bits]
    if {[llength $bits] != $high + 1} {
      fail "bus $base holds [llength $bits] bits up to bit $high"
    }
    puts $handle "  [dict get $bus_direction $base] \[$high:0\] $base;"
  } else {
    puts $handle "  [dict get $bus_direction $base] $base;"
  }
  lappend connections ".$base\($base\)"
}
puts $handle "  tkl_top u_macro ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design tkl_chip

# Empty die with a margin, the macro in its middle, the pins on the die's edge
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
set block [ord::get_db_block]
set macro [$block findInst u_macro]
$macro setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$macro setOrient R0
$macro setPlacementStatus FIRM
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 0.96
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} {
    fail "die pin [$bterm getName] was not placed"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Simple constraints in mode func, with the budgets turned into delays from the clock pin
# Each budget counts from the mean clock arrival that the view states, so an
# input must arrive that latency later and an output is required that much
# later. Clocks have no driving cell, because the view holds the latency
# from the macro's clock pin, and they are propagated: with ideal clocks
# OpenSTA takes the view's clock tree path off every check.
set sdc $out/tkl_chip_$corner.sdc
set handle [open $sdc w]
puts $handle "create_clock -name clk -period 7.5 \[get_ports clk\]
create_clock -name pclk -period 40.0 \[get_ports pclk\]
set_propagated_clock \[all_clocks\]
set_clock_uncertainty -setup 0.2 \[all_clocks\]
set_clock_uncertainty -hold 0.05 \[all_clocks\]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 \[get_ports {scan_en scan_mode}\]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs -no_clocks\]
set_load 0.010 \[get_ports {adc_data\[*\] adc_strobe adc_start}\]
set_load 0.050 \[get_ports {trk_data\[*\] trk_valid trk_ready raw_data\[*\] raw_valid raw_ready}\]
set_load 0.020 \[get_ports {apb_psel apb_penable apb_pwrite apb_paddr\[*\] apb_pwdata\[*\] apb_prdata\[*\] apb_pready apb_pslverr scan_out\[*\]}\]"
foreach {ports clock budget} {
  {adc_data[*] adc_strobe adc_start} clk 3.0
  {trk_ready raw_ready l1a} clk 3.4
  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} pclk 20.0
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} clk 3.0
  {scan_in[7]} pclk 20.0
} {
  puts $handle "set_input_delay -clock $clock -max [format %.4f [expr {$budget + $latency($clock)}]] \[get_ports {$ports}\]"
  puts $handle "set_input_delay -clock $clock -min [format %.4f $latency($clock)] \[get_ports {$ports}\]"
}
foreach {ports clock budget} {
  {trk_data[*] trk_valid raw_data[*] raw_valid} clk 3.4
  {apb_prdata[*] apb_pready apb_pslverr} pclk 20.0
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} clk 3.0
  {scan_out[7]} pclk 20.0
} {
  puts $handle "set_output_delay -clock $clock -max [format %.4f [expr {$budget - $latency($clock)}]] \[get_ports {$ports}\]"
  puts $handle "set_output_delay -clock $clock -min [format %.4f [expr {-$latency($clock)}]] \[get_ports {$ports}\]"
}
puts $handle "set_max_delay 7.5 -ignore_clock_latency -from \[get_clocks pclk\] -to \[get_clocks clk\]
set_max_delay 7.5 -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks pclk\]
set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks clk\]
set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks pclk\]
set_max_delay 7.5 -ignore_clock_latency -from \[get_ports {rst_n presetn}\]
set_false_path -hold -from \[get_ports {rst_n presetn}\]"
close $handle
read_sdc $sdc

# Worst setup and hold slack of every port in this session
proc worst {side direction port} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set found ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$found eq "" || $slack < $found} { set found $slack }
  }
  return $found
}
set readback {}
dict for {name direction} $lef_pins {
  if {$name in {clk pclk}} continue
  foreach side {max min} {
    set slack [worst $side $direction $name]
    if {$slack ne ""} { dict set readback $name $side $slack }
  }
}

# Worst sign-off slack of each port in mode func
# An input counts at every endpoint whose worst path starts at it, an output
# at its own output check.
set figures {}
set handle [open [lindex $signoff 0]]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields kind side check flag slack endpoint startpoint
  if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
    utl::error FLW 976 "readback: unreadable slack line in [lindex $signoff 0]: $line"
  }
  if {$check in {setup hold}} {
    set port $startpoint
  } elseif {$check in {{output setup} {output hold}}} {
    set port $endpoint
  } else {
    continue
  }
  if {![dict exists $lef_pins $port]} continue
  if {![dict exists $figures $port $side] || $slack < [dict get $figures $port $side]} {
    dict set figures $port $side $slack
  }
}
close $handle
if {![dict size $figures]} {
  utl::error FLW 977 "readback: [lindex $signoff 0] holds no port slack"
}

# Compare port by port
set table [open $out/compare_$corner.tsv w]
puts $table "port\tdirection\tcheck\treadback_ns\tsignoff_ns\tdifference_ns"
set spread {}
set compared 0
set agreed 0
set bounded 0
set optimistic 0.0
set optimistic_port ""
set pessimistic 0.0
set pessimistic_port ""
set without_figure {}
dict for {name direction} $lef_pins {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set here [expr {[dict exists $readback $name $side] ? [dict get $readback $name $side] : ""}]
    set there [expr {[dict exists $figures $name $side] ? [dict get $figures $name $side] : ""}]
    if {$there eq ""} {
      if {$here ne ""} { lappend without_figure "$name $check" }
      continue
    }
    if {$here eq ""} {
      fail "$direction $name has a sign-off $check slack of $there ns and no arc in the timing view"
      continue
    }
    set difference [expr {$here - $there}]
    regsub {\[\d+\]$} $name {} group
    dict lappend spread [list $group $check] $difference
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $direction $check $here $there $difference]
    incr compared
    if {abs($difference) <= $tolerance} {
      incr agreed
    } elseif {$direction eq "input" && $difference < 0} {
      # An input's figure at sign-off is the worst of the endpoints whose own
      # worst path starts there, which can miss the input's worst path
      incr bounded
    } else {
      fail [format "%s %s %s: %.3f ns from the views against %.3f ns at sign-off" $direction $name $check $here $there]
    }
    if {$difference > $optimistic} {
      set optimistic $difference
      set optimistic_port "$name $check"
    }
    if {$difference < $pessimistic && ($direction eq "output" || $difference >= -$tolerance)} {
      set pessimistic $difference
      set pessimistic_port "$name $check"
    }
  }
}
close $table
dict for {key values} $spread {
  lassign $key group check
  puts [format "readback:   %-12s %-5s %3d ports, views less sign-off %+.3f to %+.3f ns" $group $check [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "readback: %d port checks compared, %d within %.3f ns of sign-off, %d inputs below a sign-off figure that is not their worst path" \
  $compared $agreed $tolerance $bounded]
puts [format "readback: views less sign-off from %+.3f ns (%s) to %+.3f ns (%s)" $pessimistic $pessimistic_port $optimistic $optimistic_port]
puts "readback: timed here without a sign-off figure: [join $without_figure {, }]"

# Verdict of this corner
if {[llength $failures]} {
  puts "readback: FAIL at corner $corner, [llength $failures] failures"
  exit 1
}
puts "readback: PASS at corner $corner"
