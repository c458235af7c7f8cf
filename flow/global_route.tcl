# Metal2 carries most pin access, so global routing leaves it the most room.
# These are set only here because the placer reads the adjustments too and
# would inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
