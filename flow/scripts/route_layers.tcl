# Routing layers and global-route adjustments of every routing stage

# Metal2 carries most pins, so it keeps the most room for detailed routing.
# With 0.65 on Metal2 and 0.5 on Metal3 the one-hot selects of the register
# file left 56 overflows inside its fence, so both were eased.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
