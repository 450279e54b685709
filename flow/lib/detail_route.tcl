# Detailed route stage, with antenna repair rounds

source [file join [file dirname [info script]] common.tcl]

read_views {slow fast}
load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints

source $flow_root/flow/$block/route.tcl
read_guides $build_dir/route.guide

# The layers come from set_routing_layers in the level's route settings.
set route_args [list -output_drc $build_dir/5_route_drc.rpt -droute_end_iter [env_or ROUTE_END_ITER 64] -verbose 1]
detailed_route {*}$route_args
# Antenna repair rounds; a database routed with few passes is not clean, and each round
# routes it again, so ROUTE_ANTENNA_ROUNDS=0 leaves the antennas to sign-off.
set antenna_rounds [env_or ROUTE_ANTENNA_ROUNDS 3]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/5_route_antennas.rpt

# The routed wires are kept before anything else runs, because a routing pass of the
# partition takes about an hour.
write_db $build_dir/5_route_unfilled.odb

# Filler and decap in the gaps left by placement
# Every threshold flavor in the rows needs fillers of its own flavor (DPL-0050).
set filler_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 5_route
report_design_area
write_stage 5_route
