# Port partition routing layers
# Signals and supplies stay on M1 to M6; the top owns M7.

set top_routing_layer M6
set_routing_layers -signal M2-M6 -clock M4-M6

# The north pin row takes about half of the vertical M3 and M5 tracks in the top 20 um,
# where the replay registers sit, and global routing overflowed there with a quarter of
# every layer held back (11,124 overflows, all but 7 regions above y = 240 um). Less is
# held back on M2 to M5, and the router goes on with what overflow remains, so that
# detailed routing and sign-off show it.
# M2 is held back more, because its own pin access crowds it: after two passes of run 25,
# 4,132 of the 9,296 violations lay on M2, 2,592 of them end-of-line keep-outs at pins,
# while global routing had filled M2 to 46.8% and left M4 at 18.4% and M6 at 1.2%.
# M3 is held back as much as M4 and M5. Holding back a quarter of it (run 28, against
# run 27's 1,430 metal spacing markers on M3 after pass 1) moved the demand onto M5 and
# overflowed by 135 under the north pin row, where the pins take half of both vertical
# layers' tracks, and M3's spacing markers fell only to 1,052 after pass 1.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.15
set_global_routing_layer_adjustment M6 0.25
set congestion_iterations 8
set global_route_args {-allow_congestion}

# Repair at global route
# Run 33 routed the partition without an ECO, and the routed database read worse at
# sign-off than the global route had: setup +5.1 ps at global route and -47.6 ps at SS
# at sign-off (57 endpoints, 12.7 ps each on average), hold -47.5 ps with no repair at
# global route, and 30 pins over the slew limit. Each fix of that kind had needed the
# ECO, which routes the whole partition again (about four hours). The global route stage
# therefore keeps 20% of slew and load in hand, repairs setup with 20 ps in hand, and
# repairs hold on its own parasitics with the clock stage's margin of 12 ps. On run 33's global
# route, read again in a session of its own, hold repair took 430 s and 498 buffers and
# took hold from -25.3 ps to +12.0 ps.
set grt_design_margin 20
set grt_setup_margin 20
set grt_hold_margin 12

# Hold buffers in excess and port buffers, on the first global route
# Run 34's hold buffers, placed at the clock stage on placement estimates, stood seven in a
# row ahead of u_tx/in_data[107]_reg, where sign-off read +99.8 ps of hold at FF and
# -116.8 ps of setup at SS on the routed partition. Run 36 removed 383 such buffers in
# the ECO and then routed the partition afresh, which took longer than a session. Here the
# same steps run before the one detailed route: hold buffers go where setup misses and
# hold has room, every port that meets logic with no buffer gets a BUFx4 of its own
# (sign-off's electrical check found 537 such ports on run 34), and the port buffers stand
# at the logic that they serve, since beside the pin rows (run 35) they crowded the
# tracks that the pins already take.
source [file join $::flow_root flow lib partition_repair.tcl]
source [file join $::flow_root flow lib eco_partition.tcl]
proc edit_after_global_route {} {
  remove_excess_hold_buffers $::grt_setup_margin $::hold_margin
  buffer_bare_ports BUFx4_ASAP7_75t_L port
  place_port_buffers_at_logic port
}
