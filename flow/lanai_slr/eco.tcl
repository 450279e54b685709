# Top level ECO settings
# Setup keeps 25 ps in hand, because the top is routed afresh after the ECO: in run 31
# the ECO's sizing left fab_out_data[717] at +5.9 ps, and sign-off read -12.3 ps there on
# the new wires (a BUFx2 from partition 2's pin driving 20.5 fF at 139.7 ps of slew).
set eco_hold_margin 10
set eco_setup_margin 25

# Hold is repaired with the fast views alone, in both modes. With the slow and fast views
# in one session, the clocks that the generator's gates divide take the slow corner's
# latency up to the gates at the fast corner too (in such a session the fast corner's
# capture clock crossed each trunk buffer in 35 ps, its launch clock in 20 ps, at
# u_ring_hub.reply_data[2]_reg/SI on the extracted route): against run 29's routed partition views
# the ECO then read functional hold of -127.6 ps (2,785 endpoints) and shift-mode hold of
# -59.3 ps at 3,859 partition pins, and added 8,898 and 9,979 buffers, while sign-off, one
# corner a run, found 12 functional and 29 shift-mode endpoints late by at most 14.7 ps on
# the same routed top (run 30).
set eco_hold_corners {fast}

# The top is routed afresh after the ECO, in about the half hour of its routing stage, as
# the partition is (flow/lanai_port/eco.tcl).
set eco_reroute_all 1

# Slew and load on the extracted parasitics, then shift mode hold on the routed parasitics,
# with the fast views alone
# The reset ports' buffers at the west end drive wires of up to 306 um to the reset
# registers at the root, which placement and global routing estimated under the slew
# limit; extracted, rst_core_n reached rst_core_q_reg/D with 534.1 ps at SS and four
# more pins were over 320 ps (sign-off's electrical check on run 29's top, before this
# step). Buffers added here have their nets routed again with the ECO's other changes.
# Their new nets are estimated, not extracted, and without a margin the step left a
# BUFx2 driving the last 35.5 fF to rst_core_q_reg/D at 385.6 ps, 71.1 ps late at SS
# (the same check after a first try of this step), so slew and load keep 30% in hand
# and setup is repaired again by sizing.
proc repair_other_modes {} {
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin $::eco_setup_margin -max_utilization $::repair_utilization \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef $::eco_hold_corners shift
}
