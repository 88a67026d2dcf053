# Antenna repair after the top's detailed routing, with a margin
# (flow/antenna_margin.tcl): up to MAX_REPAIR_ANTENNAS_ITER_DRT repairs,
# each followed by detailed routing with the stage's own arguments. This
# takes the place of the flow's own repair after detailed routing
# (SKIP_ANTENNA_REPAIR_POST_DRT), which has no margin; the stage's
# check_antennas at the kit's limits still runs after it.

source [file join [file dirname [info script]] antenna_margin.tcl]
tkl_antenna_margin_repair $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) {log_cmd detailed_route {*}$::all_args}
