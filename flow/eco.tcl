# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
file delete $::env(RESULTS_DIR)/eco_reroute

# Parasitics of the routed level: sign-off's extraction for each corner where
# the run names its folder (TKL_ECO_SPEF_DIR), else the flow's own
if {[info exists ::env(TKL_ECO_SPEF_DIR)] && $::env(TKL_ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set spef [file join $::env(TKL_ECO_SPEF_DIR) $file]
    if {![file exists $spef]} {
      utl::error FLW 960 "eco: $spef is missing"
    }
    log_cmd read_spef -corner $corner $spef
  }
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    utl::error FLW 960 "eco: $spef is missing; run make finish first"
  }
  log_cmd read_spef $spef
}

# Port budgets count from the built tree, and from the register nearest the
# mean arrival with these parasitics: read before them, the budgets took
# another reference register, and the tile of r69 read its input hold +0.14 ns
# here against -0.005 ns at sign-off (+0.01 ns with the parasitics first)
set ::clock_tree_built 1
log_cmd read_sdc $::env(TKL_FLOW_SDC)

# Keep the weakest buffers out of the round's repairs
# A round's new nets are routed last and come out longer than estimated. A
# fanout buffer of the first round, an sg13g2_buf_1, drove 369 fF at 2.3 ns
# of slew into beat_data[52] and missed setup by 0.83 ns (r79t).
if {[info exists ::env(TKL_ECO_DONT_USE)] && $::env(TKL_ECO_DONT_USE) ne ""} {
  set_dont_use $::env(TKL_ECO_DONT_USE)
}

# Keep the delay cells for the hold repair alone
# Without sg13g2_buf_1 and sg13g2_buf_2 the repairs took delay cells as
# their smallest buffers: a fanout buffer made an sg13g2_dlygate4sd1_1 drove
# 444 fF at 2.8 ns of slew (-1.464 ns after the first round of r89t), and two
# more on the reset tree missed recovery by 0.5 ns. Delay cells that a
# round made anything but a hold buffer become sg13g2_buf_4 again.
set delay_cells [get_lib_cells -quiet sg13g2_dlygate*]
proc tkl_hold_repair {margin delay_cells} {
  unset_dont_use $delay_cells
  log_cmd repair_timing -hold -hold_margin $margin -setup_margin 0
  set_dont_use $delay_cells
}
if {[info exists ::env(TKL_ECO_DONT_USE)] && $::env(TKL_ECO_DONT_USE) ne "" && [llength $delay_cells]} {
  set_dont_use $delay_cells
} else {
  set delay_cells {}
}

# Estimate the nets that an edit changes from placement
# Without a source the timer keeps a changed driver's extracted long wire
# after a buffer has taken its loads, and the new net has no wire at all.
est::set_parasitics_src placement

proc eco_slacks {label} {
  utl::info FLW 961 [format "eco: %s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}
eco_slacks "before"

# Pins within a fraction of their slew or capacitance limit, section and name
# The ranked report of each limit is read, since the report of violators
# alone lists no capacitance pin once both corners have their parasitics.
proc tkl_limit_pins {margin} {
  set text ""
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -max_count 2000 -digits 5
    append text [sta::redirect_string_end] "\n"
  }
  set section ""
  set near {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> name limit value slack]} continue
    if {![string is double -strict $limit] || ![string is double -strict $value]} {
      utl::error FLW 970 "eco: unparsed limit row: $line"
    }
    if {$value >= $limit * (1.0 - $margin)} {
      lappend near $section $name
    }
  }
  return $near
}

# Leave a level that meets every limit as it stands
# Later rounds of the top only need to run while something is open, and a
# round that changes nothing still routes again and moves the extraction.
# A net that a port drives counts for nothing here, since the round cannot
# buffer it: scan_mode's 0.86 pF from its port held four pins at 2.8 ns of
# slew in every round's timer, a constant net that sign-off does not flag.
set skip_clean [expr {[info exists ::env(TKL_ECO_SKIP_CLEAN)] && $::env(TKL_ECO_SKIP_CLEAN)}]
set figures_file [expr {[info exists ::env(TKL_ECO_FIGURES)] ? $::env(TKL_ECO_FIGURES) : ""}]
set light 0
set clock_outside 0
if {$skip_clean || $figures_file ne ""} {
  set open_pins 0
  set port_pins 0
  foreach {section name} [tkl_limit_pins 0.0] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""
        && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]} {
      incr port_pins
    } else {
      incr open_pins
    }
  }
  # Port registers of clk outside the port skew bound, with the level's
  # port clocks (0.45 ns, as the port clocks' own report counts them)
  set clock_outside 0
  if {[info exists ::env(TKL_CLOCK_BRANCH)] && $::env(TKL_CLOCK_BRANCH) ne ""} {
    source $::env(TKL_CLOCK_BRANCH)
    if {[info procs tkl_port_clocks_outside] ne ""} {
      set clock_outside [tkl_port_clocks_outside 0.45]
    }
  }
  # The level's figures for flow/eco_best.py, which keeps the best level
  # of the rounds
  if {$figures_file ne ""} {
    set handle [open $figures_file w]
    puts $handle [format "setup=%.4f hold=%.4f tns=%.4f pins=%d port_pins=%d clock_outside=%d" \
      [worst_slack -max] [worst_slack -min] [total_negative_slack -max] $open_pins $port_pins $clock_outside]
    close $handle
  }
  # A port register outside the port clocks' bound keeps the loop going:
  # r115t's last round left setup, hold and every limit met with two groups
  # 0.73 and 0.59 ns after the mean on the port clocks' scale, behind clock
  # splits that their advance could not then walk past.
  if {$skip_clean && [worst_slack -max] >= 0 && [worst_slack -min] >= 0 && !$open_pins && !$clock_outside} {
    utl::info FLW 971 "eco: setup, hold, slew and capacitance met ($port_pins pins on nets that ports drive), the level stands as it is"
    close [open $::env(RESULTS_DIR)/eco_clean w]
    exit
  }
  utl::info FLW 972 "eco: $open_pins pins over a slew or capacitance limit, $port_pins more on nets that ports drive, $clock_outside port registers outside the port skew bound"
  # Measure the last level of the rounds and change nothing
  if {[info exists ::env(TKL_ECO_MEASURE_ONLY)] && $::env(TKL_ECO_MEASURE_ONLY)} {
    utl::info FLW 1020 "eco: the level measured, nothing changed"
    exit
  }
  # A light round on a level that nearly meets every limit
  # The fifth round of r102 started at -0.012 ns of setup, -0.044 ns of hold
  # and two pins over a limit, added 66 cells, delayed 19 clock leaves,
  # routed 108 nets again and came out at -0.898 ns. Below the level's
  # bounds (worst setup and hold slack, pins over a limit) a round leaves
  # the port clocks as they are unless a port register is outside the
  # port skew bound, and repairs to the split's margin instead of the design
  # margin, so that fewer nets are routed again. (The port clocks' bound,
  # 0.45 ns on late arrivals with the flow's 5% derate, is stricter than
  # sign-off's: u_sort_south's gate read 0.555 ns from the mean here and
  # passed sign-off's 0.5 ns in r102, so the port clocks ran in every round
  # of r106 while moving no group.)
  if {[info exists ::env(TKL_ECO_LIGHT_BELOW)] && $::env(TKL_ECO_LIGHT_BELOW) ne ""} {
    lassign $::env(TKL_ECO_LIGHT_BELOW) light_slack light_pins
    if {[worst_slack -max] >= -$light_slack && [worst_slack -min] >= -$light_slack && $open_pins <= $light_pins} {
      set light 1
      utl::info FLW 1021 "eco: a light round: within $light_slack ns and $light_pins pins of every limit"
    }
  }
}

# What each cell is and where it stands before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
# Route globally with the level's own layer capacities
# With the router's defaults the top's incremental route had not ended
# after 25 minutes, and an overflow left at its end would stop the round.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] global_route_layers.tcl]
log_cmd global_route -start_incremental -allow_congestion

# Lock every cell that stands now, so that legalization moves only the cells
# that the repair adds or resizes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Make the delay cells of earlier repairs buffers again
if {[llength $delay_cells]} {
  set restored 0
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_dlygate*" [[$inst getMaster] getName]] && ![string match "hold*" [$inst getName]]} {
      replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_4
      incr restored
    }
  }
  utl::info FLW 973 "eco: $restored delay cells outside the hold buffers made sg13g2_buf_4"
}

set setup_margin [expr {[info exists ::env(TKL_ECO_SETUP_MARGIN)] ? $::env(TKL_ECO_SETUP_MARGIN) : 0.2}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
# A light round repairs hold to a smaller margin
# The light seventh round of r110, on a level whose worst hold was -0.021 ns
# at one endpoint in sign-off, found 48 endpoints within the flow's 0.08 ns,
# most at the SRAMs' data inputs, and put 42 hold buffers beside them, where
# the legalizer found no room: 45 new cells moved more than 20 um, up to
# 236 um, and their detours are what the next round has to mend.
if {$light && [info exists ::env(TKL_ECO_LIGHT_HOLD_MARGIN)] && $::env(TKL_ECO_LIGHT_HOLD_MARGIN) ne ""} {
  set hold_margin [expr {min($hold_margin, $::env(TKL_ECO_LIGHT_HOLD_MARGIN))}]
}
# Touch up the port register clocks
# (a light round splits the clock wires over the slew limit alone)
if {[info exists ::env(TKL_CLOCK_BRANCH)] && $::env(TKL_CLOCK_BRANCH) ne ""} {
  source $::env(TKL_CLOCK_BRANCH)
  # The rounds after a move past clock splits leave the port clocks as they are
  # The move is timed on estimated clock wires: round 7 of r119 moved
  # u_slice2's read gate 0.608 ns earlier past a clock split and estimated
  # hold at +0.037 ns after its repairs, and the routed level read -0.260 ns
  # from that group's read address into the raw write data's scan inputs,
  # in sign-off and in the round's own timer alike; a round of r118 that
  # moved three groups once more from such a level came out at -0.646 ns of
  # setup with 78 port registers outside the bound. The later rounds repair
  # hold on the routed clocks and split clock wires over the slew limit
  # alone: on r119's level one such round met setup (+0.190 ns), hold
  # (+0.054 ns) and port skew (0.460 ns) in sign-off (r120). The file stays
  # until the loop starts again (the Makefile's eco-top).
  set walked_file $::env(RESULTS_DIR)/eco_split_walked
  set hold_port_clocks [file exists $walked_file]
  if {$hold_port_clocks} {
    utl::info FLW 1029 "eco: an earlier round moved port groups past clock splits; the port clocks stay as they are"
  }
  if {($light && !$clock_outside) || $hold_port_clocks} {
    tkl_repair_clock_slew 0.22
  } else {
    tkl_eco_port_clocks
    if {[info exists ::tkl_eco_split_walked]} {
      close [open $walked_file w]
    }
  }
}

# Make the level's own edits
if {[info exists ::env(TKL_ECO_EDITS)] && $::env(TKL_ECO_EDITS) ne ""} {
  source $::env(TKL_ECO_EDITS)
  tkl_eco_edits
}

# Buffer slow wires on the failing paths
# A gate of the least drive at the head of a long wire (0.88 ns into 77 fF
# on a slope divider's remainder in r51, a cell without a stronger variant)
# gets a buffer beside it. The round then needs no global route of the old
# nets, on which the repair's rebuffering stopped with RSZ-0074 after r50.
proc tkl_buffer_slow_wires {slack_limit slew_limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Collect the slow drivers first, since an edit invalidates the paths
  set drivers [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit]
  foreach end $path_ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {$slew >= $slew_limit} {
        dict set drivers [get_full_name $pin] $slew
      }
    }
  }

  set count 0
  dict for {pin_name slew} $drivers {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![llength $loads] || [[$driver getMaster] isBlock]} continue
    set box [$driver getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location $location -buffer_name tkl_eco_wire -net_name tkl_eco_wire_net]
    incr count
    utl::info FLW 967 [format "eco: %s (%s) at %.3f ns of slew, buffer %s" $pin_name \
      [[$driver getMaster] getName] $slew [get_full_name $buffer]]
  }
  utl::info FLW 966 "eco: [llength $path_ends] paths within $slack_limit ns, $count slow wires buffered"
}
if {[info exists ::env(TKL_ECO_SLOW_WIRE_SLEW)] && $::env(TKL_ECO_SLOW_WIRE_SLEW) ne ""} {
  if {[catch {tkl_buffer_slow_wires $setup_margin $::env(TKL_ECO_SLOW_WIRE_SLEW)} message]} {
    puts $::errorInfo
    error $message
  }
}

# Split the wires that break a slew or capacitance limit
# With the extracted wires of the routed level, repair_design left most of
# these (86 slew and 99 capacitance misses in r52) behind failed rebuffering
# (RSZ-0075). A driver over its capacitance limit gets a buffer beside it for
# all its loads, and loads over their slew limit get one halfway along.
# The pins come from the ranked report of each limit, since the report of
# violators alone lists no capacitance pin once both corners have their
# parasitics: it left u_sort_south.word[79] at 300.6 fF against 300 and an
# SRAM output at 64.3 fF against 64 (r83's extraction) out of the split, and
# that register's miss was the one item open in r84's sign-off. A pin within
# TKL_ECO_SPLIT_MARGIN percent of its limit counts as over it, since the
# round's new wires are routed after its timer has read them.
proc tkl_split_violating_wires {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {[info exists ::env(TKL_ECO_SPLIT_MARGIN)] && $::env(TKL_ECO_SPLIT_MARGIN) ne "" ? $::env(TKL_ECO_SPLIT_MARGIN) / 100.0 : 0.0}]
  set near [tkl_limit_pins $margin]

  set drivers [dict create]
  set far_loads [dict create]
  foreach {section name} $near {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      # A port of the level has no cell of its own to put a buffer beside
      if {[llength [get_ports -quiet $name]]} continue
      utl::error FLW 969 "eco: no pin $name from the limit report"
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
    if {[get_property $pin direction] eq "output"} {
      dict set drivers $net_name 1
    } elseif {$section eq "slew"} {
      dict lappend far_loads $net_name $pin
    }
  }

  set count 0
  foreach net_name [lsort -unique [concat [dict keys $drivers] [dict keys $far_loads]]] {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match "sg13g2_tie*" [[$driver_inst getMaster] getName]]} continue
    set box [$driver_inst getBBox]
    set x [expr {[$box xMin] / double($units)}]
    set y [expr {[$box yMin] / double($units)}]
    if {[[$driver_inst getMaster] isBlock]} {
      set pin_box [[sta::sta_to_db_pin $driver] getBBox]
      set x [expr {[$pin_box xMin] / double($units)}]
      set y [expr {[$pin_box yMin] / double($units)}]
    }
    if {[dict exists $drivers $net_name]} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set location [list $x $y]
    } else {
      set loads [lsort -unique [dict get $far_loads $net_name]]
      set far_x 0.0
      set far_y 0.0
      foreach pin $loads {
        set pin_box [[sta::sta_to_db_pin $pin] getBBox]
        set far_x [expr {$far_x + [$pin_box xMin] / double($units) / [llength $loads]}]
        set far_y [expr {$far_y + [$pin_box yMin] / double($units) / [llength $loads]}]
      }
      set location [list [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]]
    }
    if {![llength $loads]} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
      -location $location -buffer_name tkl_eco_split -net_name tkl_eco_split_net
    incr count
  }
  utl::info FLW 989 [format "eco: %d pins within %.0f%% of a limit: %d drivers, %d nets with loads over slew, %d buffers" \
    [expr {[llength $near] / 2}] [expr {100 * $margin}] [dict size $drivers] [dict size $far_loads] $count]
}
if {[info exists ::env(TKL_ECO_SPLIT_WIRES)] && $::env(TKL_ECO_SPLIT_WIRES)} {
  tkl_split_violating_wires
}

# Drive long nets that gained a far load from a strong buffer
# A round's new nets are routed last and detour around the full Metal5 over
# the tiles. A register's 862 um net to a hold buffer came out at 583 fF
# against a limit of 300 fF, four times its estimate (beat_data[37] in
# r73t). Each net of an old driver that now feeds a new cell, with pins that
# span more than the given length, gets an sg13g2_buf_8 beside its driver
# unless that is as strong already. Chains that the round builds itself are
# left alone, since their buffers stand beside their drivers.
proc tkl_drive_long_nets {before min_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }

  set count 0
  dict for {name net} $nets {
    set xs {}
    set ys {}
    set location ""
    set skip 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      if {[$iterm isOutputSignal]} {
        set location [list [lindex $xs end] [lindex $ys end]]
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set skip [expr {![dict exists $before [$driver getName]] || [regexp {_(buf|inv)_(8|16)$|_tie} $master]}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      if {[$bterm getIoType] eq "INPUT"} {
        set location [list [lindex $xs end] [lindex $ys end]]
      }
    }
    if {$location eq "" || $skip} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $min_span} continue
    set sta_net [get_nets $name]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    if {![llength $loads]} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $loads \
      -location $location -buffer_name tkl_eco_drive -net_name tkl_eco_drive_net
    incr count
  }
  utl::info FLW 947 "eco: $count long nets with new loads driven by a buffer"
}

# Repair by sizing and buffering, unless the round only buffers slow wires
# A margin on the limits catches nets that the round's timer reads just
# under them, such as an SRAM output at 64.94 fF against 64 in sign-off (r81)
# that the round itself did not flag.
set design_margin [expr {[info exists ::env(TKL_ECO_DESIGN_MARGIN)] ? $::env(TKL_ECO_DESIGN_MARGIN) : 0}]
if {$light && [info exists ::env(TKL_ECO_SPLIT_MARGIN)]} {
  set design_margin [expr {min($design_margin, $::env(TKL_ECO_SPLIT_MARGIN))}]
}
if {![info exists ::env(TKL_ECO_REPAIR)] || $::env(TKL_ECO_REPAIR)} {
  log_cmd repair_design -cap_margin $design_margin -slew_margin $design_margin
  # Keep the buffers of the edits above where the level asks for it
  set keep [expr {[info exists ::env(TKL_ECO_KEEP_BUFFERS)] && $::env(TKL_ECO_KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]
  # Size alone where rebuffering meets a net that the incremental global
  # route has lost (RSZ-0074 on _05244_, a route to 1 of 2 pins, in the
  # second round after the resumed rounds of r89t)
  if {[catch {log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}$keep} message]} {
    utl::warn FLW 975 "eco: setup repair stopped ($message), sizing alone"
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
      -skip_buffering -skip_gate_cloning -skip_pin_swap {*}$keep
  }
  if {[llength $delay_cells]} {
    tkl_hold_repair $hold_margin $delay_cells
  } else {
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  }
  if {[info exists ::env(TKL_ECO_LONG_NET)] && $::env(TKL_ECO_LONG_NET) ne ""} {
    tkl_drive_long_nets $before $::env(TKL_ECO_LONG_NET)
  }

  # Split the wires that the hold buffers left over a limit
  # The release run r69t ended its second round with 23 slew and 5
  # capacitance misses at the slow corner, and nothing repaired them after
  # the hold buffers went in. repair_design rebuffers a split net and can
  # drop its hold buffers (u_feeder1.beat_valid into a slice's write gate
  # lost both and missed hold by 1.27 ns), so the new ones are kept
  # untouched meanwhile and hold is repaired once more afterwards.
  if {[info exists ::env(TKL_ECO_SPLIT_WIRES)] && $::env(TKL_ECO_SPLIT_WIRES)} {
    set hold_buffers [lmap inst [$block getInsts] {
      expr {[string match "hold*" [$inst getName]] && ![dict exists $before [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $hold_buffers]} {
      set_dont_touch [get_cells $hold_buffers]
    }
    tkl_split_violating_wires
    # Go on without this repair where the incremental global route has lost
    # a net: it stopped the fifth resumed round of r89t (RSZ-0074 on net7416,
    # a route to 2 of 8 pins, with pin swaps off as well) and r85
    if {[catch {log_cmd repair_design -cap_margin $design_margin -slew_margin $design_margin} message]} {
      utl::warn FLW 974 "eco: repair after the split left out: $message"
    }
    if {[llength $hold_buffers]} {
      unset_dont_touch [get_cells $hold_buffers]
    }
    if {[llength $delay_cells]} {
      tkl_hold_repair $hold_margin $delay_cells
    } else {
      log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    }
    # Drive the long nets that this last hold pass gave a far buffer
    # Its buffers came out of routing at the far end of detours: a register
    # drove 592 fF and a hold buffer's input saw 4.1 ns of slew after the
    # second resumed round of r89t.
    if {[info exists ::env(TKL_ECO_LONG_NET)] && $::env(TKL_ECO_LONG_NET) ne ""} {
      tkl_drive_long_nets $before $::env(TKL_ECO_LONG_NET)
    }
  }
}
eco_slacks "after the edits, estimated on changed nets"

# Stop before legalization in a trial of the edits
if {[info exists ::env(TKL_ECO_TRIAL)] && $::env(TKL_ECO_TRIAL)} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {[info procs tkl_report_clock_slew] ne ""} {
    tkl_report_clock_slew 0.25
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  utl::info FLW 968 "eco: trial only, nothing written"
  exit
}

# A diode beside each block pin whose net has none, for nets that the
# round's edits gave a tile or SRAM pin (flow/macro_antennas.tcl)
if {[info exists ::env(TKL_ECO_MACRO_DIODES)] && $::env(TKL_ECO_MACRO_DIODES)} {
  source $::env(FLOW_DIR)/macro_antennas.tcl
  tkl_macro_diodes
}

# Legalize the new and resized cells, then free the rest again
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status eq "LOCKED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set intended [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set intended [$inst getName] [$inst getLocation]
  }
}
# Legalize within 40 um across and 20 um along the column first, then
# within 100 x 50 um, and with the legalizer's own bounds only where both
# fail. Every round of r102 and r106 moved a cell 160 to 490 um.
set legal 0
foreach bounds {{40 20} {100 50}} {
  if {![catch {log_cmd detailed_placement -max_displacement $bounds} message]} {
    set legal 1
    break
  }
  utl::warn FLW 1026 "eco: legalization within [join $bounds { x }] um failed ($message)"
}
if {!$legal} {
  log_cmd detailed_placement
}
# Report the new and resized cells that legalization moved far
# In the dense logic column the legalizer may take a cell a long way from
# the place its repair chose: in round 8 of r106 a rebuffer stood about
# 90 um beyond both its driver and its loads (the legalizer's largest move
# that round was 253 um), its driver then drove 0.218 pF at 1.07 ns of slew,
# and setup fell from +0.109 to -0.944 ns. The round's estimate after the
# edits does not see such moves.
set units [$block getDbUnitsPerMicron]
set moves {}
dict for {name location} $intended {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
  if {$distance > 20.0} {
    lappend moves [list $name $distance]
  }
}
set moves [lsort -real -decreasing -index 1 $moves]
utl::info FLW 1025 [format "eco: %d of %d new or resized cells moved more than 20 um by legalization%s" \
  [llength $moves] [dict size $intended] \
  [expr {[llength $moves] ? ", the farthest: [join [lmap item [lrange $moves 0 4] {format {%s %.0f um} {*}$item}] {, }]" : ""}]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Add the nets that an edit connected a pin to without touching its cell
if {[info exists ::tkl_eco_extra_nets]} {
  foreach name $::tkl_eco_extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
log_cmd detailed_route {*}$route_args

source [file join [file dirname [info script]] eco_route_procs.tcl]

# Save the routed level
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb

# A violation that the routing leaves is routed again in a session of its own
# The first round of r92t ended on one short on Metal5 that no pass of the
# router cleared. In the round's own session, routing the short's two nets
# again (with or without new global guides), then the 10 and 63 nets around
# it, found the same short every time (r92t, r95, r97); in a new session on
# the saved level the router routed the two nets clean in 3 minutes (r96).
# So the round ends here, and flow/eco_reroute.tcl goes on from the saved
# level: it routes those nets again, then repairs the antennas and fills.
if {[eco_route_violations] > 0} {
  utl::info FLW 1016 "eco: [eco_route_violations] violations left by the router; flow/eco_reroute.tcl routes their nets again in a new session"
  close [open $::env(RESULTS_DIR)/eco_reroute w]
  exit
}

source [file join [file dirname [info script]] eco_route_end.tcl]
