# Global placement trial of the partition for the crossing count
# usage: BLOCK=lanai_port BUILD_DIR=DIR TRIAL=NAME [TRIAL_CELLS="FILE..." TRIAL_BOX="x0 y0 x1 y1..."]
#   [TRIAL_KEEP_RESIZE=1.0] [TRIAL_DENSITY=0.60] openroad -no_init -exit place_trial.tcl
# Reads DIR/2_floorplan.odb and writes DIR/NAME.odb after global placement and repair_design.
# The cells listed in each file of TRIAL_CELLS are held in its box (um) by a placement region.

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

# Regions
# The placer takes a region's cells from a group of it, and keeps all other cells out.
set cells_paths [env_or TRIAL_CELLS ""]
set boxes [env_or TRIAL_BOX ""]
if {[llength $boxes] != 4 * [llength $cells_paths]} {
  fail "TRIAL_BOX must give x0 y0 x1 y1 for each file of TRIAL_CELLS, got '$boxes'"
}
if {$cells_paths ne ""} {
  # The lists give names without the escapes that the database keeps.
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
set taken {}
foreach cells_path $cells_paths {box_x0 box_y0 box_x1 box_y1} $boxes {
  if {![file readable $cells_path]} {
    fail "cannot read $cells_path"
  }
  set name [file rootname [file tail $cells_path]]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $box_x0 $box_y0 $box_x1 $box_y1] {expr {round($value * $units)}}]
  set group [odb::dbGroup_create $region $name]
  set handle [open $cells_path]
  set count 0
  foreach cell [split [read $handle] "\n"] {
    if {$cell eq ""} {
      continue
    }
    if {![dict exists $by_name $cell]} {
      fail "no cell $cell"
    }
    if {[dict exists $taken $cell]} {
      fail "$cell is listed for two regions"
    }
    dict set taken $cell 1
    $group addInst [dict get $by_name $cell]
    incr count
  }
  close $handle
  puts "trial: $count cells of $name held in $box_x0 $box_y0 $box_x1 $box_y1"
}

set keep [env_or TRIAL_KEEP_RESIZE 1.0]
set density [env_or TRIAL_DENSITY 0.60]
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow $keep
write_db $build_dir/${trial}_global.odb

# Repair as the place stage does it, without the setup passes
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $build_dir/$trial.odb
