# Tile constraints for the flow

source flow/sdc/tkl_tile.func.sdc

# Free the scan controls so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_input_delay {*}$outside -max $arrival [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
