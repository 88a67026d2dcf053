# Scan flop replacement

# Swap every flop for its scan twin by odb, ahead of the power grid, since
# OpenROAD's scan_replace crashes on IHP once the grid exists. Until the
# chains are stitched, SCD shares the net of the flop's own D, so both mux
# inputs agree and no synchronizer stage gains a second load.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 901 "scan_replace: the design has no scan_en port"
}
set scan_net [$scan_port getNet]

set swapped 0
set left 0
set mapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  # Set flops come from synthesis as scan flops, with SCE on scan_en
  if {$master eq "sg13g2_sdfbbp_1"} {
    if {[[$inst findITerm SCE] getNet] ne $scan_net} {
      utl::error FLW 905 "scan_replace: [$inst getName] has its scan enable off scan_en"
    }
    incr mapped
    continue
  }
  if {![dict exists $twins $master]} {
    if {[string match "sg13g2_df*" $master]} { incr left }
    continue
  }

  # Rebuild the flop as its twin under the same name, since swapMaster
  # refuses a master with other pins
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan_replace: could not create the scan twin of $name"
  }
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCD] connect [dict get $nets D]
  [$twin findITerm SCE] connect $scan_net
  incr swapped
}

# Fail on a flop type without a twin
if {$left} {
  utl::error FLW 903 "scan_replace: $left flops have no scan twin"
}
utl::info FLW 904 "scan_replace: $swapped flops replaced by scan flops, $mapped set flops mapped as scan flops in synthesis"
