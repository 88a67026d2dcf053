# Hand-off views of a level at one corner

set views_level $::env(VIEWS_LEVEL)
set views_corner $::env(VIEWS_CORNER)
set views_libs $::env(VIEWS_LIBS_$views_corner)
set views_sdc $::env(VIEWS_SDC)
set views_dir $::env(VIEWS_DIR)
set views_propagated 1
puts "views: $views_level at corner $views_corner from $::env(VIEWS_ODB)"

# Stop on a missing input
foreach file [concat $::env(VIEWS_ODB) $views_libs $::env(VIEWS_RULES) $views_sdc] {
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

# Extract with the platform's rules and keep the result as this corner's SPEF
# The platform has one rule set, so each corner's SPEF holds the same
# extraction; the session that characterizes the corner reads it back.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set views_spef $views_dir/${views_level}_$views_corner.spef
write_spef $views_spef
utl::info FLW 952 "views: wrote $views_spef"

# Timing view, then the abstract in the first session
source $::env(FLOW_DIR)/views_model.tcl
if {$::env(VIEWS_LEF)} {
  source $::env(FLOW_DIR)/views_lef.tcl
}
