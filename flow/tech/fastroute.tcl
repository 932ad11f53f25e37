# Global routing layers

# Reserve 30% of every signal layer
# The stock 5% lets global routing fill layers that detailed routing then takes far longer to finish.
# With the tracks on the cell grid, 30% cut routing on this kit to about a third of the time.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
