# Abstract of a placed partition for the level above: LEF and slow-corner timing model

source [file join [file dirname [info script]] common.tcl]

read_views
load_stage 3_place

# The model is written without input drivers, which would count a driving cell into every arc.
set ::PORT_DRIVERS 0
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_slow $build_dir/${design}_slow.lib
