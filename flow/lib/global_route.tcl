# Global route stage: routing guides, repair on routed parasitics and antenna repair

source [file join [file dirname [info script]] common.tcl]

read_views {slow fast}
load_stage 4_cts
set ::clock_tree_built 1
read_constraints

source $flow_root/flow/$block/repair.tcl
source $flow_root/flow/$block/route.tcl

pin_access
global_route -congestion_iterations $congestion_iterations {*}$global_route_args \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Edits that a level makes on the first global route, before its repair: cells removed
# or added there leave routes that incremental routing can't take up (GRT-0703), so the
# block is routed again globally with its edits placed.
estimate_parasitics -global_routing
if {[llength [info procs edit_after_global_route]] > 0} {
  edit_after_global_route
  detailed_placement
  global_route -congestion_iterations $congestion_iterations {*}$global_route_args \
    -congestion_report_file $build_dir/5_1_congestion_edit.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair on global-route parasitics
# A level may keep slew and load in hand here (grt_design_margin, in percent), since
# detailed routing lengthens the wires that global routing estimates.
if {[info exists grt_design_margin]} {
  repair_design -slew_margin $grt_design_margin -cap_margin $grt_design_margin
} else {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_args -congestion_report_file $build_dir/5_1_congestion_design.rpt

# Hold was repaired after the tree, on placement parasitics. A level that sets
# grt_hold_margin repairs it again below, on global-route parasitics; otherwise what
# routing moves is left to the ECO stage.
estimate_parasitics -global_routing
# A level may keep more setup in hand here (grt_setup_margin) than at the clock stage.
if {![info exists grt_setup_margin]} {
  set grt_setup_margin $setup_margin
}
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_utilization $repair_utilization
if {[info exists grt_hold_margin]} {
  repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $repair_utilization \
    -max_buffer_percent $hold_buffer_percent
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_args -congestion_report_file $build_dir/5_1_congestion_timing.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build_dir/5_1_antennas.rpt

# On the partition, which goes on with overflow, the routes were gone after the antenna
# steps (EST-0005 in run 22), so the block is routed again from its final placement.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "global route: no routes after the antenna steps ($message), routing again"
  global_route -congestion_iterations $congestion_iterations {*}$global_route_args \
    -congestion_report_file $build_dir/5_1_congestion_final.rpt
  estimate_parasitics -global_routing
}
report_stage_timing 5_1_grt
report_design_area
write_guides $build_dir/route.guide
write_stage 5_1_grt
