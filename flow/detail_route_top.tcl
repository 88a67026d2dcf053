# Top steps ahead of detailed routing

# Route signals on Metal2 to Metal5 only, the top's own layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
