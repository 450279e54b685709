# Top level ECO settings
# The top is timed on the partition's post-tree model until the routed partition is
# built, so its ECO keeps the clock stage's setup margin and a hold margin close to it.
set eco_hold_margin 10
set eco_setup_margin 5

# Shift mode hold on the routed parasitics
proc repair_other_modes {} {
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef
}
