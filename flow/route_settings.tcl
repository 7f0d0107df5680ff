# ROUTING LAYERS
# Signals stay on Metal5 and below. TopMetal1 and TopMetal2 carry only the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 takes the pin escapes and crowding it slows detailed routing, so most of its capacity
# is held back here and the router spreads upwards.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
