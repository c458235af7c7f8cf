# Metal2 carries most pin access, so global routing leaves it the most room.
# These are set only here because the placer reads the adjustments too and
# would inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Every input port's diode is placed with its buffer before global placement
# (flow/port_buffers.tcl), in the site beside it. Placed here by legalising
# a diode onto its buffer's site, the diodes of the stream inputs landed 20
# to 28 um beyond their buffers, since the port buffers fill the rows along
# the edge, and three stubs routed over 10 fF (run r31); placed after the
# repair, 15 did (run r29). This step only counts them, and places a diode
# for any input that has none.
source $::env(FLOW_SCRIPTS)/port_diodes.tcl
