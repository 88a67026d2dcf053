# Tile views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the timing view from the flow's constraints, then the abstract
set views_level tkl_tile
set views_corner $::env(CORNERS)
set views_sdc $::env(TKL_FLOW_SDC)
# Take the routed tile's extracted parasitics where the source has them
set views_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {![file exists $views_spef]} {
  set views_spef ""
}
set views_dir $::env(TKL_VIEWS)
set views_propagated [expr {[string index $::env(ABSTRACT_SOURCE) 0] >= 4}]
source $::env(FLOW_DIR)/views_model.tcl
source $::env(FLOW_DIR)/views_lef.tcl
