# Global routing layers

# Reserve a flat 0.3 for the placer, which reads this too; global routing sets its own
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# Open the top layer over macros
# The global router blocks a macro's free top layer when the layer below is
# obstructed and nothing lies above it. At the top, give it TopMetal1 with no
# capacity, so that Metal5 stays open over the tiles and SRAMs while no
# signal is routed above Metal5.
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
