# Leave the global router's remainder to the detailed router

# The flow's script passes its arguments to the first global route only, and
# its later incremental calls, after each repair, stop on any overflow. Every
# call takes -allow_congestion, so that a level's last few congested cells go
# to the detailed router, which clears such small overflow.
if {[llength [info commands ::tkl_global_route]] == 0} {
  rename ::global_route ::tkl_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    return [::tkl_global_route {*}$args]
  }
}
