# Global-route layers of the top
# The band's overflow is horizontal, where the answer and configuration buses of all eight
# banks meet the reorder buffers and the register core. The stock 25% reduction stays on the
# pin layers M2 and M3. M4 to M7 carry long runs with few pins, so they keep more of their
# tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
