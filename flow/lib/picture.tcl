# Shapes of the placed database for the layout picture

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
write_shapes $build_dir/3_place.shapes
