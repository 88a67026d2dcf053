# SRAM clock pins on the register tree
#
# The tree builder puts the SRAMs on one tree with the tiles, whose views
# carry the tiles' insertion delay, and balances the registers against both.
# On the revised arrangement that clocked the SRAMs up to 1.1 ns after the
# registers that drive their inputs, and the hold repair put 199 delay chains
# on SRAM inputs (r21, r23). The SRAMs are taken off the clock before the tree
# is built, and each is then hung on the tree where the registers that drive
# its inputs get their clock: the net of their leaf buffer when it has room
# under the fanout limit, else the net one level up, and never below a clock
# gate that the SRAM's own clock does not pass.

proc tkl_sram_is_macro {inst} {
  return [string match "RM_IHPSG13_*" [[$inst getMaster] getName]]
}

proc tkl_sram_clocks_detach {} {
  set ::tkl_sram_clocks [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![tkl_sram_is_macro $inst]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 970 "sram_clocks: [$inst getName]/A_CLK is on no net"
    }
    dict set ::tkl_sram_clocks [$inst getName] [$net getName]
    $pin disconnect
  }
  utl::info FLW 971 "sram_clocks: [dict size $::tkl_sram_clocks] SRAM clock pins taken off the tree"
}

# Driver of a net: the output pin, or NULL
proc tkl_sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Registers in the fan-in of a pin, through at most depth levels of logic
proc tkl_sram_fanin_registers {pin depth} {
  set found {}
  set frontier [list [$pin getNet]]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [tkl_sram_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The nets from a clock pin up to the root, each with whether a clock gate
# stands between it and the root's side
proc tkl_sram_clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend path $net
    set driver [tkl_sram_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      lappend path GATE
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc tkl_sram_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc tkl_sram_clocks_attach {} {
  if {![info exists ::tkl_sram_clocks]} return
  set block [ord::get_db_block]
  dict for {name root_name} $::tkl_sram_clocks {
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    # Clock nets of the registers that drive the SRAM's inputs
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN|BM)} [[$iterm getMTerm] getName]]} continue
      foreach register [tkl_sram_fanin_registers $iterm 8] {
        set net [[$register findITerm CLK] getNet]
        if {$net ne "NULL"} { dict incr votes [$net getName] }
      }
    }
    set target $root
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      # Walk up from that net to the first one that reaches the SRAM's own
      # clock through buffers only
      set path [tkl_sram_clock_path [$block findNet $best]]
      set top -1
      for {set index 0} {$index < [llength $path]} {incr index} {
        set item [lindex $path $index]
        if {$item ne "GATE" && [$item getName] eq $root_name} { set top $index }
      }
      if {$top < 0} {
        utl::warn FLW 972 "sram_clocks: $name: the registers' clock does not come from $root_name; the SRAM stays on it"
      } else {
        set below [lrange $path 0 $top]
        set gates [lsearch -exact -all $below GATE]
        set first 1
        if {[llength $gates] > 0} {
          # Behind a clock gate: the net that feeds the gate, which is clocked
          # a little before the registers, as an SRAM's hold time wants
          set below [lrange $below [expr {[lindex $gates end] + 1}] end]
          set first 0
        }
        # Else the net that drives the registers' leaf buffer; either way the
        # first such net with room under the fanout limit of 8
        set target [lindex $below end]
        foreach net [lrange $below $first end] {
          if {[tkl_sram_loads $net] < 8} {
            set target $net
            break
          }
        }
      }
    }
    # A buffer of the SRAM's own beside its clock pin: hung straight on a
    # tree net, the pin's load and wire gave a 1 ns slew and 0.9 ns of hold
    # time at the fast corner (r24)
    set pin [$inst findITerm A_CLK]
    set box [$pin getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clkbuf_[string map {. _} $name]"]
    set units [$block getDefUnits]
    set x [expr {[[$inst getBBox] xMin] - round(12 * $units)}]
    $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $target
    set net [odb::dbNet_create $block "sram_clk_[string map {. _} $name]"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    utl::info FLW 973 "sram_clocks: $name/A_CLK through [$buffer getName] on [$target getName] ([tkl_sram_loads $target] loads)"
  }
  unset ::tkl_sram_clocks
}
