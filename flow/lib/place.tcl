# Placement stage: repair on the legalized global placement, then legal placement again

source [file join [file dirname [info script]] common.tcl]

read_views
load_stage 3_1_global
read_constraints
check_constraints

source $flow_root/flow/$block/place.tcl

check_layout

# Threshold mix
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {$cell_count ? double($slvt_count) / $cell_count : 0}]
set handle [open $build_dir/3_place.cells.rpt w]
puts $handle "placed_cells $cell_count"
puts $handle "slvt_cells $slvt_count"
puts $handle "slvt_share [format %.4f $slvt_share]"
close $handle
puts "placed cells $cell_count, SLVT $slvt_count ([format %.1f [expr {100 * $slvt_share}]]%)"

report_stage_timing 3_place
report_design_area
report_cell_usage -verbose -file $build_dir/3_place.cell_usage.rpt

write_stage 3_place
if {$slvt_share > $slvt_cap} {
  fail "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the placed cells"
}
