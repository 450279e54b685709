# Global placement stage: cells spread by timing and routability, then legalized

source [file join [file dirname [info script]] common.tcl]

read_views
load_stage 2_floorplan
read_constraints

# The SI pins are open until the block's script stitches the chains, so the
# constraints are checked after it.
source $flow_root/flow/$block/global_place.tcl
check_constraints

# The spread cells are legalized here, so that the checks, early sign-off and the
# floorplan check can read this database, and repair starts from legal places.
detailed_placement
check_layout

estimate_parasitics -placement
report_stage_timing 3_1_global
report_design_area
write_stage 3_1_global
