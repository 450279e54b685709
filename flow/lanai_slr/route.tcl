# Top level routing layers
# M7 carries the trunks, the fabric buses over the replay strip and the top straps.

set top_routing_layer M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_iterations 50
set global_route_args {}
