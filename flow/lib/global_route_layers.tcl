# capacity for global routing
# Crowding Metal2 slows detailed routing most, so global routing leaves it a third of its tracks.
# This is set at routing rather than placement, so that the placer does not inflate cells for it.
# Where Metal5 carries signals, Metal3 is thinned too, though less than Metal2, since the nets of an
# SRAM pair leave its channel sideways on Metal3 and Metal5 (at 0.5, 20 overflows at the mouths).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal5 0.1
}
