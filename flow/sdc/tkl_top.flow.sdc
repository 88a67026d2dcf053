# Top constraints for the flow

source flow/sdc/tkl_top.func.sdc

# Free the scan controls so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_input_delay {*}$core -max 3.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
