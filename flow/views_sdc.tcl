# Constraints of a level in one mode, as the flow reads them

set views_level $::env(VIEWS_LEVEL)
set corners {slow typ fast}
puts "views: $views_level constraints from $::env(VIEWS_SDC)"

# Stop on a missing input
set inputs [concat $::env(VIEWS_ODB) $::env(VIEWS_SDC)]
foreach corner $corners {
  lappend inputs {*}$::env(VIEWS_LIBS_$corner) $::env(VIEWS_DIR)/${views_level}_$corner.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    utl::error FLW 953 "views: $file is missing"
  }
}

# Every corner with its libraries and parasitics
# The port budgets then count from the register nearest the mean clock
# arrival over all three corners.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/${views_level}_$corner.spef
}

# Resolve the budgets on the built tree and write the constraints flat
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)
utl::info FLW 954 "views: wrote $::env(VIEWS_OUT)"
