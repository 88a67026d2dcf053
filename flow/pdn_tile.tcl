# Tile power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on Metal4 and Metal5; the Metal5 straps are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.2 -spacing 3.6 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid tile -layer Metal5 -width 4.0 -spacing 4.0 -pitch 40.32 -offset 10.0
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
