# Top power grid

# Supply nets, with the SRAMs' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and TopMetal1 straps, which every grid below shares
# The strap offset puts a VDD strap over the middle of each SRAM's VDD! bars.
set pitch $::env(TKL_STRAP_PITCH)
set offset $::env(TKL_STRAP_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Tiles: the straps pass over them and land on their Metal5 straps
define_pdn_grid -name tiles -macro -cells tkl_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs: turned, their Metal4 supply bars run east to west under the straps
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
