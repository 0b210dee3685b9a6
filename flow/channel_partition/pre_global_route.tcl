# Channel partition routing layers

# Reserve capacity by layer
# Detailed routing takes most of the run here, and a crowded Metal2 slows it most, so Metal2 and Metal3 keep more of
# their tracks free than the layers above. The placer read the floorplan's setting, so placement is unchanged.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Global route: Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15 of capacity reserved"
