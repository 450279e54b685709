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

# Legalizing took over ten minutes without end on a trial with regions, so
# TRIAL_LEGALIZE=0 routes the global placement as it is.
if {[env_or TRIAL_LEGALIZE 1]} {
  detailed_placement
}
source $flow_root/flow/$block/route.tcl
global_route -congestion_iterations $congestion_iterations {*}$global_route_args -verbose
write_guides $build_dir/$trial.guide
write_db $build_dir/${trial}_grt.odb
