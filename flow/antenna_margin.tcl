# Antenna repair with a margin on the cumulative limits
# check_antennas and repair_antennas judge each gate by the LEF's antenna
# model, which leaves out shapes that the kit's deck counts in the GDS, such
# as the cells' own Metal1: on r142's routed top check_antennas read 198.16
# on Metal4 for hold11925/A, where the kit's deck, with a diode judged a layer
# at a time (make antennas), reads 202.0 against the limit of 200.
# repair_antennas's -ratio_margin scales only the partial ratios, and the
# kit's LEF gives its metals cumulative limits alone (ANTENNACUMAREARATIO
# 200), so tkl_antenna_margin_repair lowers every layer's cumulative limit by
# TKL_ANTENNA_MARGIN percent for its repairs and sets the limits back after
# them. On r142's routed top, 17 nets lay within 10% of the limit by
# check_antennas, the two over it in the GDS among them.
#
# Up to REPAIRS repairs, each followed by ROUTE (a command run at global
# level) while the repair added diodes; returns the number made.

proc tkl_antenna_margin_repair {repairs route {repair_args {}}} {
  if {![info exists ::env(TKL_ANTENNA_MARGIN)] || ![string is double -strict $::env(TKL_ANTENNA_MARGIN)]} {
    utl::error FLW 1041 "antennas: TKL_ANTENNA_MARGIN is not set to a number"
  }
  set scale [expr {1.0 - $::env(TKL_ANTENNA_MARGIN) / 100.0}]
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] <= 0} continue
    lappend saved $rule [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * $scale}]
  }
  if {![llength $saved]} {
    utl::error FLW 1044 "antennas: no layer has a cumulative antenna limit to lower"
  }
  set done 0
  set failed [catch {
    while {$done < $repairs} {
      if {![repair_antennas {*}$repair_args]} break
      incr done
      uplevel #0 $route
    }
  } message options]
  foreach {rule car} $saved {
    $rule setCAR $car
  }
  if {$failed} {
    return -options $options $message
  }
  utl::info FLW 1042 "antennas: $done repairs with the cumulative limits $::env(TKL_ANTENNA_MARGIN)% lower"
  return $done
}
