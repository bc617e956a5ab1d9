# Global routing capacity and layers
# The platform keeps back a quarter of every layer for detailed routing. M2 and M3 hold the pin access and keep that
# reserve; M4 to M7 carry the long buses to the north edge and keep 5%, which detailed routing was seen to close.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
