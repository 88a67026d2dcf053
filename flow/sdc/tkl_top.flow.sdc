# Top constraints for the flow

source flow/sdc/tkl_top.func.sdc

# Free the scan enable so that shift paths get hold repair too
# scan_en changes only in scan test, on the 40 ns shift clock with a 10 ns
# input budget, so its paths get the rest of that period rather than a core
# cycle. Sign-off holds it at 0 in mode func and times it at 40 ns in mode
# shift. scan_mode stays at 0 as in mode func, since it never changes while
# a clock runs.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 3.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_max_delay 30.0 -from [get_ports scan_en]
