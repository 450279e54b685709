# Port partition routing layers
# Signals and supplies stay on M1 to M6; the top owns M7.

set top_routing_layer M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
