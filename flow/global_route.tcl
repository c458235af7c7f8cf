# Metal2 carries most pin access, so global routing leaves it the most room.
# These are set only here because the placer reads the adjustments too and
# would inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The input ports' diodes go in before the first global route and stay where
# they are legalised, so that the hold cells that the repair puts behind the
# port buffers take other sites. Placed after the repair, 15 diodes of the
# stream inputs landed up to 40 um from their buffers and the stubs routed at
# up to 18.2 fF (run r29). Placed after the first global route, the repair
# stopped with EST-0104 (run r30).
source $::env(FLOW_SCRIPTS)/port_diodes.tcl
