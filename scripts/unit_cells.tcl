# Cell counts by unit

yosys -import
package require json

set level $::env(UNIT_LEVEL)
set work $::env(UNIT_WORK)
file mkdir $work
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# List the units of each level
# Each row is a label, the modules that make it and their expected instance
# count. A module not listed joins the unit of its nearest listed parent.
if {$level eq "tkl_tile"} {
  set design_file designs/tkl_tile.json
  set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set blackboxes {}
  set units {
    {"Own lanes"               tkl_lane            12}
    {"Neighbor lanes"          tkl_neighbor_lane   2}
    {"Position unit"           tkl_position        1}
    {"Fit assignment"          tkl_fit_assign      1}
    {"Fit units"               tkl_fit_unit        2}
    {"Result stages, own"      tkl_result          2}
    {"Result multipliers"      tkl_multiplier      2}
    {"Result dividers"         tkl_divider         4}
    {"Tracklet output"         tkl_tracklet_out    1}
    {"Control"                 tkl_tile_ctrl       1}
    {"Configuration"           tkl_tile_config     1}
    {"Fit block, own"          tkl_fit_block       1}
    {"Tile, own"               tkl_tile            1}
  }
} elseif {$level eq "tkl_top"} {
  set design_file design.json
  set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  }
  set blackboxes {tkl_tile RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
  set units {
    {"Feeders"                 tkl_feeder          4}
    {"Slices"                  tkl_slice           4}
    {"Sorts"                   tkl_sort4           2}
    {"Merge"                   tkl_merge_final     1}
    {"Tracklet queue"          tkl_trk_queue       1}
    {"Descriptor queue"        tkl_desc_queue      1}
    {"Raw slots"               tkl_raw_slots       1}
    {"Level-1 accept"          tkl_l1a             1}
    {"Readout"                 tkl_readout         1}
    {"APB slave"               tkl_apb_slave       1}
    {"APB bridge"              tkl_bridge_core     1}
    {"Registers"               tkl_regs            1}
    {"West control"            tkl_west            1}
    {"Configuration links"     tkl_cfg_link        4}
    {"Reset"                   tkl_reset           1}
    {"SRAM wrappers"           {tkl_sram_256x32 tkl_sram_256x64} 6}
    {"Top, own"                tkl_top             1}
  }
} else {
  error "UNIT_LEVEL must be tkl_tile or tkl_top, not '$level'"
}

# Leave out the cells that the platform's DONT_USE_CELLS names
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Read the design's own file list
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
if {$top ne $level} {
  error "$design_file names top '$top', not $level"
}
puts "unit_cells: $level from $design_file, [llength [dict get $design files]] files"

# Read the cells and RTL as the flow does
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $design files] $platform/cells_clkgate.v
setattr -unset init
hierarchy -check -top $top
opt_clean -purge
setattr -unset src *
setattr -mod -unset src *

# Name the objects of a selection
proc pattern {name} {
  return [string map {"\[" "?" "\]" "?" "*" "?"} $name]
}
proc objects {module args} {
  set names {}
  foreach line [split [tee -q -s result.string select -list {*}$args] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    lappend names [string range $line [string length "$module/"] end]
  }
  return $names
}

# Keep every module but the clock gate wrappers
# The flow's rule on registers behind two gates looks for the gate cells
# beside the registers they clock, so each gate is folded into its parent.
# UNIT_MERGE folds the modules it names as well, to show what they share.
set merged [expr {[info exists ::env(UNIT_MERGE)] ? $::env(UNIT_MERGE) : {}}]
set kept {}
foreach module [split [string trim [tee -q -s result.string select -list-mod tkl_*]] "\n"] {
  set base [lindex [split $module "\$"] 0]
  if {$module eq "" || $base eq "tkl_clock_gate" || [lsearch -exact $merged $base] >= 0} continue
  lappend kept $module
}
foreach module $kept {
  setattr -mod -set keep_hierarchy 1 [pattern $module]
}
puts "unit_cells: [llength $kept] module instances kept"

# Start again from a checkpoint, as the flow does
write_rtlil $work/${level}_canonical.rtlil
design -reset
read_rtlil $work/${level}_canonical.rtlil
hierarchy -check -top $top

# Keep equal registers apart, as the flow does
setattr -set keep 1 t:\$*dff* t:\$_*DFF*

# Synthesize coarse and fine, flat within each unit
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Find each module's instance path
# slang names each instance's module after its path below the top.
set path_of [dict create]
set module_at [dict create]
foreach module $kept {
  set at [string first "\$" $module]
  set path [expr {$at < 0 ? $module : [string range $module [expr {$at + 1}] end]}]
  dict set path_of $module $path
  dict set module_at $path $module
}
set ordered [lsort -command {apply {{a b} {
  expr {[string length $a] - [string length $b]}
}}} $kept]

# Count the gates ahead of each clock net, from the top down
# A net behind two gates of the RTL makes its registers keep their enables as
# multiplexers, as in the flow, and the gates of a parent reach a unit
# through its clock ports.
set depth [dict create]
set deep_count 0
foreach module $ordered {
  set scope [pattern $module]
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate [objects $module $scope/t:sg13g2_slgcp_1] {
      set level_in 0
      foreach wire [objects $module $scope/[pattern $gate] %x:+\[CLK\] $scope/w:* %i] {
        if {[dict exists $depth $module/$wire]} {
          set level_in [expr {max($level_in, [dict get $depth $module/$wire])}]
        }
      }
      foreach wire [objects $module $scope/[pattern $gate] %x:+\[GCLK\] $scope/w:* %i] {
        set key $module/$wire
        if {![dict exists $depth $key] || [dict get $depth $key] < $level_in + 1} {
          dict set depth $key [expr {$level_in + 1}]
          set changed 1
        }
      }
    }
  }

  # Pass the depths on to the child instances
  set gated {}
  dict for {key value} $depth {
    if {[string first "$module/" $key] == 0} {
      lappend gated [string range $key [string length "$module/"] end] $value
    }
  }
  if {[llength $gated] == 0} continue
  foreach cell [objects $module $scope/t:tkl_*] {
    set child_path [dict get $path_of $module].$cell
    if {![dict exists $module_at $child_path]} continue
    set child [dict get $module_at $child_path]
    foreach port [objects $child [pattern $child]/i:*] {
      foreach wire [objects $module $scope/[pattern $cell] %x:+\[$port\] $scope/w:* %i] {
        foreach {name value} $gated {
          if {$name eq $wire} {
            dict set depth $child/$port $value
          }
        }
      }
    }
  }
}

# Find registers behind two gates
dict for {key value} $depth {
  if {$value < 2} continue
  set at [string first "/" $key]
  set module [string range $key 0 [expr {$at - 1}]]
  set wire [string range $key [expr {$at + 1}] end]
  set flops [objects $module [pattern $module]/w:[pattern $wire] %x:+\[C\] [pattern $module]/t:\$_*DFF* %i]
  if {[llength $flops] == 0} continue
  incr deep_count [llength $flops]
  dffunmap -ce-only [pattern $module]/w:[pattern $wire] %x:+\[C\] [pattern $module]/t:\$_*DFF* %i
}
puts "unit_cells: $deep_count registers behind two gates keep their enables"

# Gate clocks of enabled registers
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 2

# Open every inferred gate in shift
# A unit without a scan_en port leaves the pin open, which changes no count.
set gate_count 0
foreach module $kept {
  set scope [pattern $module]
  if {[llength [objects $module $scope/w:scan_en]] == 0} continue
  foreach gate [objects $module $scope/t:sg13g2_slgcp_1 $scope/n:\$auto\$clockgate* %i] {
    yosys cd $module
    connect -port $gate SCE scan_en
    yosys cd ..
    incr gate_count
  }
}
puts "unit_cells: SCE of $gate_count inferred clock gates on scan_en, in the units with that port"

# Name registers after their outputs, as the flow does
splitnets
yosys rename -wire t:*DFF*

# Map latches and flip-flops
techmap -map $platform/cells_latch.v
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_??0_ 01 -cell \$_DFF_PN1_ 01
set set_map $work/set_flop_map.v
set handle [open $set_map w]
puts $handle "// Written by scripts/unit_cells.tcl"
puts $handle {module \$_DFF_PN1_ (input C, input R, input D, output Q);
  sg13g2_sdfbbp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SCD(D), .SCE(1'b0), .SET_B(R), .RESET_B(1'b1), .Q(Q));
endmodule}
close $handle
techmap -map $set_map
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Map logic with the area script
setundef -zero
set constr [open $work/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $work/abc.constr -D 7500

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $work/${level}_stat.json stat -json
write_verilog -noattr $work/${level}_units.v

# Count each module's cells
# Logic cells leave out buffers, delay cells, ties and fill, as the flow's
# figure does. Flip-flops include the set and scan flops.
set handle [open $work/${level}_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set counts [dict create]
dict for {name figures} [dict get $stat modules] {
  set module [string trimleft $name "\\"]
  if {[lsearch -exact $kept $module] < 0} continue
  set logic 0
  set flops 0
  set buffers 0
  set types [expr {[dict exists $figures num_cells_by_type] ? [dict get $figures num_cells_by_type] : {}}]
  dict for {type number} $types {
    set type [string trimleft $type "\\"]
    if {[regexp {^sg13g2_(buf|dlygate)} $type]} {
      incr buffers $number
    } elseif {[regexp {^sg13g2_(tiehi|tielo|fill|decap|antenna)} $type]} {
    } elseif {[regexp {^sg13g2_} $type]} {
      incr logic $number
      if {[regexp {^sg13g2_s?df} $type]} {
        incr flops $number
      }
    } elseif {[lsearch -exact $blackboxes $type] < 0 && [lsearch -exact $kept $type] < 0} {
      error "module $module holds an unknown cell type $type"
    }
  }
  dict set counts $module [list $logic $flops $buffers]
}

# Sum the modules by unit
set unit_of [dict create]
foreach module $kept {
  set base [lindex [split $module "\$"] 0]
  foreach row $units {
    if {[lsearch -exact [lindex $row 1] $base] >= 0} {
      dict set unit_of $module [lindex $row 0]
    }
  }
}
foreach module $ordered {
  if {[dict exists $unit_of $module]} continue
  set path [dict get $path_of $module]
  set parent ""
  dict for {other other_path} $path_of {
    if {[string first "$other_path." $path] == 0 && [dict exists $unit_of $other]} {
      if {$parent eq "" || [string length $other_path] > [string length [dict get $path_of $parent]]} {
        set parent $other
      }
    }
  }
  if {$parent eq ""} {
    error "module $module belongs to no unit"
  }
  dict set unit_of $module [dict get $unit_of $parent]
}

# Print the table
set report [open $work/${level}_units.txt w]
proc say {handle text} {
  puts $text
  puts $handle $text
}
say $report [format "%-24s %9s %12s %11s %9s" Unit Instances "Logic cells" Flip-flops Buffers]
set total_logic 0
set total_flops 0
set total_buffers 0
set missing {}
foreach row $units {
  lassign $row label bases expected
  set folded 1
  foreach base $bases {
    if {[lsearch -exact $merged $base] < 0} {
      set folded 0
    }
  }
  if {$folded} {
    say $report [format "%-24s %9s %12s" $label "" "in parent"]
    continue
  }
  set instances 0
  set logic 0
  set flops 0
  set buffers 0
  dict for {module unit} $unit_of {
    if {$unit ne $label} continue
    if {[lsearch -exact $bases [lindex [split $module "\$"] 0]] >= 0} {
      incr instances
    }
    if {![dict exists $counts $module]} {
      error "no cell count for module $module"
    }
    lassign [dict get $counts $module] module_logic module_flops module_buffers
    incr logic $module_logic
    incr flops $module_flops
    incr buffers $module_buffers
  }
  if {$instances != $expected} {
    lappend missing "$label: $instances instances, expected $expected"
  }
  say $report [format "%-24s %9d %12d %11d %9d" $label $instances $logic $flops $buffers]
  incr total_logic $logic
  incr total_flops $flops
  incr total_buffers $buffers
}
say $report [format "%-24s %9s %12d %11d %9d" Total "" $total_logic $total_flops $total_buffers]

# Compare with the flow's flat synthesis, when its report is given
if {[info exists ::env(UNIT_FLAT_STAT)] && $::env(UNIT_FLAT_STAT) ne ""} {
  set handle [open $::env(UNIT_FLAT_STAT)]
  set flat_logic 0
  set flat_flops 0
  set flat_lines 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> number type]} continue
    incr flat_lines
    if {[regexp {^sg13g2_(buf|dlygate|tiehi|tielo|fill|decap|antenna)} $type]} continue
    incr flat_logic $number
    if {[regexp {^sg13g2_s?df} $type]} {
      incr flat_flops $number
    }
  }
  close $handle
  if {$flat_lines == 0} {
    error "no cell lines in $::env(UNIT_FLAT_STAT)"
  }
  set difference [expr {$total_logic - $flat_logic}]
  say $report [format "%-24s %9s %12d %11d" "Flat flow synthesis" "" $flat_logic $flat_flops]
  say $report [format "%-24s %9s %+12d %+11d   (%+.1f%% of the flat count)" "By unit less flat" "" \
    $difference [expr {$total_flops - $flat_flops}] [expr {100.0 * $difference / $flat_logic}]]
} else {
  say $report "No flat synthesis report given (UNIT_FLAT_STAT), so no comparison"
}
close $report

if {[llength $missing] > 0} {
  error "units missing or incomplete: [join $missing {; }]"
}
puts "unit_cells: $level done, table in $work/${level}_units.txt"
