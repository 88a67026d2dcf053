# Clock buffers over the fanout limit
#
# The tree builder keeps leaves to eight sinks but can hang more leaf buffers
# on one branch buffer: at the top, two buffers of a gated tree drove 16 each
# (r28), against the library's and the sign-off limit of 8. Each such buffer
# gets twins of its own master on the same input net, and its loads are
# shared among them by position, so that every branch keeps its depth.

proc tkl_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set split 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    # Loads in order along the longer side of their box, cut into groups
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set input [[$inst findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$inst getName]_split$group"
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      set new_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $new_net setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $new_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $new_net
        incr sum_x $x
        incr sum_y $y
      }
      $twin setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $twin setPlacementStatus PLACED
      incr added
    }
    incr split
  }
  utl::info FLW 975 "clock_fanout: $split clock buffers over $limit loads split, $added buffers added"
}
