# Hand-off views of a level at one corner

set views_level $::env(VIEWS_LEVEL)
set views_corner $::env(VIEWS_CORNER)
set views_libs $::env(VIEWS_LIBS_$views_corner)
set views_sdc $::env(VIEWS_SDC)
set views_dir $::env(VIEWS_DIR)
set views_propagated 1
puts "views: $views_level at corner $views_corner from $::env(VIEWS_ODB)"

# Stop on a missing input
foreach file [concat $::env(VIEWS_ODB) $views_libs $views_sdc] {
  if {![file readable $file]} {
    utl::error FLW 951 "views: $file is missing"
  }
}

# Libraries of this corner alone, then the routed level
define_corners $views_corner
foreach lib $views_libs {
  read_liberty -corner $views_corner $lib
}
read_db $::env(VIEWS_ODB)

# Take sign-off's extraction of this corner as its SPEF
# The platform has one rule set, and sign-off scales it by corner (about 11%
# at slow and fast), so its extraction serves both the SPEF view and the
# session that characterizes the corner.
set views_spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set views_source [file join $::env(VIEWS_SPEF_DIR) [dict get $views_spef_names $views_corner].spef]
if {![file readable $views_source]} {
  utl::error FLW 953 "views: $views_source is missing; run the level's sign-off first"
}
set views_spef $views_dir/${views_level}_$views_corner.spef
file copy -force $views_source $views_spef
utl::info FLW 952 "views: wrote $views_spef from $views_source"

# Timing view, then the abstract in the first session
source $::env(FLOW_DIR)/views_model.tcl
if {$::env(VIEWS_LEF)} {
  source $::env(FLOW_DIR)/views_lef.tcl
}
