# Global route of a placement trial, for the crossing count from guides
# usage: BLOCK=lanai_port BUILD_DIR=DIR TRIAL=NAME openroad -no_init -exit route_trial.tcl
# Reads DIR/NAME.odb, legalizes it unless TRIAL_LEGALIZE is 0 and writes DIR/NAME.guide and DIR/NAME_grt.odb. The
# layers and adjustments are the partition's own; clocks are routed as plain nets.

source [file join [file dirname [info script]] .. .. flow lib common.tcl]

set trial [env_or TRIAL ""]
if {$trial eq ""} {
  fail "TRIAL not set"
}
read_views
load_stage $trial
read_constraints

# Regions steer global placement only. The buffers that timing-driven placement
# inserts belong to no group, so with the regions in place the legalizer has to
# move thousands of them out of the band, which ran for over ten minutes without
# end. TRIAL_LEGALIZE=0 routes the global placement as it is.
set db_block [ord::get_db_block]
foreach group [$db_block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$db_block getRegions] {
  odb::dbRegion_destroy $region
}
if {[env_or TRIAL_LEGALIZE 1]} {
  set start [clock seconds]
  detailed_placement
  puts "trial: legalized in [expr {[clock seconds] - $start}] s"
}
source $flow_root/flow/$block/route.tcl
global_route -congestion_iterations $congestion_iterations {*}$global_route_args -verbose
write_guides $build_dir/$trial.guide
write_db $build_dir/${trial}_grt.odb
