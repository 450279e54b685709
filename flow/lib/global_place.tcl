# Global placement stage: cells spread by timing and routability, then legalized

source [file join [file dirname [info script]] common.tcl]

read_views
load_stage 2_floorplan
read_constraints
check_constraints

source $flow_root/flow/$block/global_place.tcl

# The spread cells are legalized here, so that the checks, early sign-off and the
# floorplan check can read this database, and repair starts from legal places.
detailed_placement
check_layout

estimate_parasitics -placement
report_stage_timing 3_1_global
report_design_area
write_stage 3_1_global
