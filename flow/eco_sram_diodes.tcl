# Edits for r143's routed top: one macro diode for each SRAM input
# (a round of edits alone, TKL_ECO_REPAIR = 0, run by make eco-top-sram-diodes)
#
# The ECO rounds of e756ab3's flow added a macro diode again wherever
# legalization had moved one more than 50 um from its spot, so on r143's
# level 25 SRAM inputs carry 2 to 6 diodes, and the wire to them put
# u_raw2.u_macro/A_DIN[31] (0.664 pF) and A_DIN[29] over the slew limit at
# sign-off. Here each SRAM input's net keeps the diode nearest its pin,
# tagged with the pin as flow/macro_antennas.tcl now tags every diode, and
# loses the others; the nets are routed again. A level laid out at e749a5b
# or later adds no second diode and does not need this.
#
# The nets named in TKL_ECO_REROUTE_NETS are routed again too: on r143's
# level, A_DIN[31]'s net (tkl_eco_split_net13000) had one diode but 3,934 um
# of routed wire between points about 460 um apart, 0.664 pF in sign-off's
# slow extraction.

proc tkl_eco_edits {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set diodes {}
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
        set at [$diode getBBox]
        lappend diodes [list $diode [expr {abs([$at xMin] - $x) + abs([$at yMin] - $y)}]]
      }
      if {[llength $diodes] < 2} continue
      set diodes [lsort -integer -index 1 $diodes]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set kept [lindex $diodes 0 0]
      if {[odb::dbStringProperty_find $kept tkl_macro_pin] eq "NULL"} {
        odb::dbStringProperty_create $kept tkl_macro_pin $pin
      }
      foreach item [lrange $diodes 1 end] {
        odb::dbInst_destroy [lindex $item 0]
        incr removed
      }
      lappend ::tkl_eco_extra_nets [$net getName]
      incr nets
      utl::info FLW 1045 [format "eco: %s keeps [$kept getName] at %.0f um and loses %d diodes" \
        $pin [expr {[lindex $diodes 0 1] / double($units)}] [expr {[llength $diodes] - 1}]]
    }
  }
  set rerouted 0
  if {[info exists ::env(TKL_ECO_REROUTE_NETS)]} {
    foreach name $::env(TKL_ECO_REROUTE_NETS) {
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 1048 "eco: no net $name to route again"
      }
      lappend ::tkl_eco_extra_nets $name
      incr rerouted
    }
  }
  if {!$nets && !$rerouted} {
    utl::error FLW 1046 "eco: no SRAM input has more than one diode and no net is named to route again; this level does not need these edits"
  }
  utl::info FLW 1047 "eco: $removed diodes taken off $nets SRAM inputs, $rerouted more nets routed again"
}
