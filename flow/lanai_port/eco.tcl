# Port partition ECO settings
# Hold keeps room for flat timing at the top, where it read 4 to 6 ps worse.
set eco_hold_margin 8

# On run 34's routed partition the ECO's extracted slow corner read setup -94.0 ps where
# sign-off read -116.8 ps, and the whole block is routed again after the repair, so setup
# keeps the top's 25 ps in hand.
set eco_setup_margin 25

# The detailed router routes the partition afresh after the ECO. Routed on from the
# existing wires (run 30), with 4,540 nets to route again, its first pass took 48 minutes,
# as long as a full route's, and left 42,706 violations (31,585 in the route itself); its
# third pass then stopped with DRT-1231 on a pin that the ECO had not touched
# (u_tx/seq/entry[57].even_entry[11]_reg/SE has no access point), after the new cells
# beside it had been routed around.
set eco_reroute_all 1

# Port buffers, slew and load, and clock sinks far from their leaf, before timing repair
# Sign-off's electrical check found 570 ports that meet logic with no buffer between, and
# 142 pins over the 320 ps slew limit at SS, worst 411.3 ps, on run 29's routed partition
# without the ECO. Each such port gets a BUFx4 of its own beside its pin, as the top's
# ports do. buffer_ports would add one to every port, also to the 1,100 that a buffer
# already meets, so the step picks the ports itself. New nets are estimated, not
# extracted, so slew and load keep 30% in hand, as in the top's ECO.
# Hold buffers go first where setup misses and hold has room (flow/lib/eco_partition.tcl):
# on run 34 sign-off read -116.8 ps of setup at SS and +99.8 ps of hold at FF through
# the seven hold buffers ahead of u_tx/in_data[107]_reg. A port left without a buffer by
# that step gets one of its own with the others. In run 35 the port buffers beside their
# pins crowded the pin rows, so they move to the logic that they serve.
proc repair_before_timing {} {
  remove_excess_hold_buffers $::eco_setup_margin $::eco_hold_margin
  buffer_bare_ports BUFx4_ASAP7_75t_L eco_port
  place_port_buffers_at_logic eco_port
  repair_design -slew_margin 30 -cap_margin 30
  reattach_far_clock_sinks 50
}

source [file join $::flow_root flow lib partition_repair.tcl]
source [file join $::flow_root flow lib eco_partition.tcl]

# Shift mode hold on the routed parasitics. In shift mode the register chain's inputs are
# timed against the mean arrival of the one scan clock, which reaches the registers behind
# clk_quarter later than the mean (run 14: -90.2 ps at FF, reg_in_data into u_regs).
proc repair_other_modes {} {
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef
}
source [file join $::flow_root flow lib shift_hold.tcl]
