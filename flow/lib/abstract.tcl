# Abstract of a placed partition for the level above: LEF and a timing model of one corner
# Each corner's model is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output times.

source [file join [file dirname [info script]] common.tcl]

set corner [env_or ABSTRACT_CORNER slow]
read_views $corner
load_stage 3_place

# The model is written without input drivers, which would count a driving cell into every arc.
set ::PORT_DRIVERS 0
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
