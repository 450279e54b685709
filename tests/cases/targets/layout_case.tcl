# Small placed databases for the layout scripts
# usage: TARGET_CASE=FOLDER TARGET_LAYOUT=NAME openroad -no_init -exit layout_case.tcl
# port_good.odb: 56% utilized, 10% SLVT. port_bad.odb: 70% utilized, 30% SLVT.
# top_good.odb: six SRAMs in three columns with 12 um channels, 2.5 to 1.
# top_wide.odb: the same with one channel of 15 um. top_tall.odb: 12 um channels on a
# die of 2.0 to 1, whose north strip is also too wide.
# Both partitions hold taps, fillers and decaps, which the scripts must leave out.

set folder $::env(TARGET_CASE)
file mkdir $folder
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef
set db [ord::get_db]

proc empty_design {name} {
  set path $::folder/$name.v
  set handle [open $path w]
  puts $handle "module $name ();\nendmodule"
  close $handle
  read_verilog $path
  link_design $name
}

proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Partition: 30 x 30 um die, flops in rows until the cell area reaches the share asked for
proc partition {name utilization slvt_share} {
  empty_design $name
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92}
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set flop_area [expr {1.08 * 0.27}]
  set count [expr {int(round($utilization * $core_area / $flop_area)) - 20}]
  for {set i 0} {$i < $count} {incr i} {
    set vt [expr {$i < $slvt_share * ($count + 20) ? "SL" : "L"}]
    add_cell DFFHQNx1_ASAP7_75t_$vt flop_$i [expr {1.08 + 1.08 * ($i % 25)}] [expr {1.08 + 0.27 * ($i / 25)}]
  }
  # Taps add 20 cells of 0.0729 um2 each, about the area of the four flops left out.
  for {set i 0} {$i < 20} {incr i} {
    add_cell TAPCELL_ASAP7_75t_L tap_$i 28.0 [expr {1.08 + 0.27 * $i}]
    add_cell FILLER_ASAP7_75t_L filler_$i 27.5 [expr {1.08 + 0.27 * $i}]
    add_cell DECAPx10_ASAP7_75t_L decap_$i 24.0 [expr {10.0 + 0.27 * $i}]
  }
  write_db $::folder/$name.odb
}

# Top: three columns of two upright SRAMs, 2 um from the west and east edges, 4 um
# above the south edge
proc top {name channel height} {
  set sram_width 33.25
  set width [expr {4 + 3 * 2 * $sram_width + 2 * 12.0 + $channel}]
  empty_design $name
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0.54 0.27 [expr {$width - 0.54}] [expr {$height - 0.27}]]
  set x 2.0
  foreach {column gap} [list 0 12.0 1 $channel 2 12.0] {
    add_cell fakeram7_256x256 ram_${column}_0 $x 4.032
    set x [expr {$x + $sram_width + $gap}]
    add_cell fakeram7_256x256 ram_${column}_1 $x 4.032
    set x [expr {$x + $sram_width}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setPlacementStatus FIRM
  }
  cut_rows -halo_width_x 0.5 -halo_width_y 0.5
  write_db $::folder/$name.odb
}

switch $::env(TARGET_LAYOUT) {
  port_good {partition port_good 0.56 0.10}
  port_bad {partition port_bad 0.70 0.30}
  top_good {top top_good 12.0 95.8}
  top_wide {top top_wide 15.0 95.8}
  top_tall {top top_tall 12.0 119.75}
}
