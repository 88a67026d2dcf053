# Repeaters on the top's long wires

# Buffer every net longer than the limit along its route
# The top's control nets run up to 4 mm between the slices, and with only
# the slew and capacitance limits the placement repair left single hops of
# 1 to 2 mm on them, with 0.9 to 1.4 ns of wire on sign-off's extraction
# (r125t), which no later repair took back.
log_cmd repair_design -max_wire_length $::env(TKL_MAX_WIRE_LENGTH)
