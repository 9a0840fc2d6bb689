# Signals keep to Metal2 to Metal5. TopMetal1 holds the supply straps and TopMetal2 is unused.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# 30% of each layer is held back for pin access, and 25% of Metal4. At 30% the bus and the
# rail via stacks at the mouth of the second pass-through fence left one Metal4 gcell edge
# one track over.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_global_routing_layer_adjustment Metal4 0.25
