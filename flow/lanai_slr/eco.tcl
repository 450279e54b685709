# Top level ECO settings
# The top is timed on the partition's post-tree model until the routed partition is
# built, so its ECO keeps the clock stage's setup margin and a hold margin close to it.
set eco_hold_margin 10
set eco_setup_margin 5

# Slew and load on the extracted parasitics, then shift mode hold on the routed parasitics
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
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef
}
