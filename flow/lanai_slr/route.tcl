# Top level routing layers
# M7 carries the trunks, the fabric buses over the replay strip and the top straps.

set top_routing_layer M7
set_routing_layers -signal $signal_layers -clock $clock_layers
# M2 and M3 keep a quarter back for pin access. Above them the wires are long and
# straight, and the replay strip's M4 to M7 carry every SRAM and fabric wire.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
set congestion_iterations 20
# ROUTE_ALLOW_CONGESTION=1 lets a trial go on to detailed routing with overflow left.
set global_route_args {}
if {[env_or ROUTE_ALLOW_CONGESTION 0]} {
  set global_route_args -allow_congestion
}

# Repair at global route
# Global routing estimated the top's long wires well short of what extraction found on
# run 37: fab_in_data[1954] reached partition 7 through 22.7 fF and 48.4 ps of wire at
# global route, and through 30.0 fF and 83.4 ps with 261.1 ps of slew at sign-off, where
# setup missed by 49.1 ps; the reset port's wire to rst_core_q_reg, under the slew limit
# at global route, reached 441 ps. The stage therefore keeps 30% of slew and load and
# 30 ps of setup in hand, so that such nets are buffered and sized before detailed
# routing rather than by the ECO, whose new nets it can only estimate.
set grt_design_margin 30
set grt_setup_margin 30
