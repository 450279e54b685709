# Port partition routing layers
# Signals and supplies stay on M1 to M6; the top owns M7.

set top_routing_layer M6
set_routing_layers -signal M2-M6 -clock M4-M6

# A quarter of every layer is held back, as the kit's own flow does. With less held
# back on M2 to M5, global routing showed no overflow, but its guides asked for more
# of M3 than the detailed router could use, which left 16,242 violations after three
# passes (run 13).
set_global_routing_layer_adjustment M2-M6 0.25
set congestion_iterations 8
set global_route_args {-allow_congestion}
