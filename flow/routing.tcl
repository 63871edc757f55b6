# Signal layers and global routing capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# On the cells' track grid the router needs only a small reserve. At 0.3 single gcell edges beside the
# TopMetal1 straps, where the rails' via stacks take tracks on every layer, stayed one track over.
# Metal5 has no pins to reach.
set_global_routing_layer_adjustment Metal2-Metal4 0.25
set_global_routing_layer_adjustment Metal5 0.15
