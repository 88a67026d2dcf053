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

# Room for the tiles' inputs that their views do not show
# A tile's view holds each input's setup as one figure from an ideal edge at
# the pin, while the top's wire reaches the pin with a slow edge. Flat timing
# of r84 read smp_strobe into tile 0's strobe gate 0.346 ns worse than the
# top did through the view (-0.040 against +0.306 ns), so the flow and its
# ECO rounds keep 0.35 ns more room at every tile input. This is a margin of
# the flow's own repairs, not a timing exception: sign-off times the top with
# its own constraints, and flat timing checks the paths across the tiles.
set_clock_uncertainty -setup 0.55 [get_pins u_tile*/clk]
