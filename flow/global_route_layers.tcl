# Global routing capacity

# Keep Metal2 clear for pin access, which halves detailed routing at this size
# The tile gives most of its eastern Metal4 to the top's corridors, so it
# needs more of its Metal2 for north-south wires.
# At the top, the only north-south room east of the tiles is the logic
# column's Metal2 and Metal4, since the SRAMs block Metal4 and no signal runs
# above Metal5. With 0.65 on Metal2 the global router overflowed there and
# spilled into the SRAM column's zero-capacity cells (about 9,800 congested
# cells after 15 rounds, r28), so the top keeps less in reserve.
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
} else {
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3-Metal4 0.15
}
