# Global placement trial of the partition for the crossing count
# usage: BLOCK=lanai_port BUILD_DIR=DIR TRIAL=NAME [TRIAL_CELLS=FILE TRIAL_BOX="x0 y0 x1 y1"]
#   [TRIAL_KEEP_RESIZE=1.0] openroad -no_init -exit place_trial.tcl
# Reads DIR/2_floorplan.odb and writes DIR/NAME.odb after global placement and repair_design.
# The cells listed in TRIAL_CELLS are held in the box (um) by a placement region.

source [file join [file dirname [info script]] .. .. flow lib common.tcl]

set trial [env_or TRIAL ""]
if {$trial eq ""} {
  fail "TRIAL not set"
}
read_views
load_stage 2_floorplan
read_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Region
set cells_path [env_or TRIAL_CELLS ""]
if {$cells_path ne ""} {
  if {![file readable $cells_path]} {
    fail "cannot read $cells_path"
  }
  set box [env_or TRIAL_BOX ""]
  if {[llength $box] != 4} {
    fail "TRIAL_BOX must give x0 y0 x1 y1, got '$box'"
  }
  set region [odb::dbRegion_create $block trial_band]
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  # The placer takes a region's cells from a group of it, and keeps all other cells out.
  set group [odb::dbGroup_create $region trial_band]
  # The list gives names without the escapes that the database keeps.
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set handle [open $cells_path]
  set count 0
  foreach name [split [read $handle] "\n"] {
    if {$name eq ""} {
      continue
    }
    if {![dict exists $by_name $name]} {
      fail "no cell $name"
    }
    $group addInst [dict get $by_name $name]
    incr count
  }
  close $handle
  puts "trial: $count cells held in $box"
}

set keep [env_or TRIAL_KEEP_RESIZE 1.0]
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow $keep
write_db $build_dir/${trial}_global.odb

# Repair as the place stage does it, without the setup passes
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $build_dir/$trial.odb
