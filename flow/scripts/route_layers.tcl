# Routing layers and global-route adjustments of every routing stage

# Metal2 carries most pins, so it keeps the most room for detailed routing.
# With 0.65 on Metal2 and 0.5 on Metal3 the one-hot selects of the register
# file left 56 overflows inside its fence (run 8). At 0.55 and 0.4 run 9's
# first route needed all 50 overflow iterations to clear the fence, and the
# route after repair stopped with GRT-0232, so both are eased again.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
