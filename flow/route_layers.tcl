# Routing layers

# Take capacity off the lower layers, where crowding slows the detailed router most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_layer 0.15
set_routing_layers -signal $min_layer-$max_layer
