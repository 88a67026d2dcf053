# Global routing capacity

# Keep Metal2 clear for pin access, which halves detailed routing at this size
# The tile gives most of its eastern Metal4 to the top's corridors, so it
# needs more of its Metal2 for north-south wires.
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3-Metal4 0.15
}
