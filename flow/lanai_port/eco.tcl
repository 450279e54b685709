# Port partition ECO settings
# Hold keeps room for flat timing at the top, where it read 4 to 6 ps worse.
set eco_hold_margin 8
set eco_setup_margin 2

# Shift mode hold on the routed parasitics. In shift mode the register chain's inputs are
# timed against the mean arrival of the one scan clock, which reaches the registers behind
# clk_quarter later than the mean (run 14: -90.2 ps at FF, reg_in_data into u_regs).
proc repair_other_modes {} {
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef
}
source [file join $::flow_root flow lib shift_hold.tcl]
