# Abstract of a placed partition for the level above: LEF and a timing model of one corner
# Each corner's model is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output times.

source [file join [file dirname [info script]] common.tcl]

set corner [env_or ABSTRACT_CORNER slow]
set stage [env_or ABSTRACT_STAGE 6_final]
set abstract_dir [file normalize [env_or ABSTRACT_DIR $build_dir]]
read_views $corner
load_stage $stage

# The model is written without input drivers, which would count a driving cell into every arc.
set ::PORT_DRIVERS 0
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage eq "6_final"} {
  set spef_path $build_dir/$stage.abstract-$corner.spef
  extract_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -placement
}

set model_path $abstract_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model_path

# The model states the delay of the unbuffered clock nets as the partition's clock
# tree path (about 350 ps on clk_core), while its arcs are timed with ideal clocks.
# The top, with ideal clocks too, takes that insertion off every clock-to-output
# arc, so they read about 340 ps early. Until the partition has a clock tree, the
# stated tree paths are set to zero.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set handle [open $model_path]
  set model [read $handle]
  close $handle
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-0-9.]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-0-9.]+}
  set count [regsub -all $pattern $model {\10.00000\20.00000} model]
  if {$count == 0} {
    fail "no clock tree path in $model_path"
  }
  set handle [open $model_path w]
  puts -nonewline $handle $model
  close $handle
  puts "abstract: $count clock tree paths set to zero"
}
# The registers' mean clock latency behind each clock port, with the tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join $flow_root flow lib clock_latency.tcl]
  write_clock_latency $abstract_dir/${design}_$corner.latency
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
