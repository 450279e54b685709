# Clock tree stage: the block's trees, then setup and hold repair on propagated clocks
# Hold is repaired at the fast corner and setup at the slow one, in one session.

source [file join [file dirname [info script]] common.tcl]

read_views {slow fast}
load_stage 3_place
read_constraints

source $flow_root/flow/$block/repair.tcl
source $flow_root/flow/$block/cts.tcl

# Constraints again with the tree built, so that port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/4_cts.skew.rpt

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_layout

estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
write_stage 4_cts
