# ECO stage on the routed database: hold and setup repair on extracted parasitics
# Only new and resized cells move, and only their nets are routed again.

source [file join [file dirname [info script]] common.tcl]

read_views {slow fast}
load_stage 5_route
set ::clock_tree_built 1

source $flow_root/flow/$block/repair.tcl
source $flow_root/flow/$block/eco.tcl
source $flow_root/flow/$block/route.tcl

# Parasitics before the constraints
# The port budgets refer to the register nearest the mean clock arrival when the
# constraints are read, and an input delay with a reference pin can't be set again in
# one session. Read before the extracted wires (run 35), the partition's budgets took
# u_tx/seq/entry[37].even_entry[0]_reg (318.7 ps at SS) in place of sign-off's
# entry[63].odd_entry[11]_reg (341.4 ps), and the ECO read setup -94.0 ps where sign-off
# read -116.8 ps; with the wires read first, -117.2 ps. The nets that repair changes
# keep no wire (EST-0027, wire load models): with placement estimates loaded ahead of the
# extracted wires, remove_buffers stopped on EST-0104 (inconsistent parasitics state).
set extract_log $build_dir/5_route.extract.log
if {[catch {exec env EXTRACT_STAGE=5_route openroad -no_init -exit -threads $threads \
      $flow_root/flow/lib/extract.tcl >& $extract_log} result]} {
  fail "extraction of 5_route failed ($result), see $extract_log"
}
if {![file exists $build_dir/5_route.spef]} {
  fail "extraction wrote no $build_dir/5_route.spef, see $extract_log"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as routed
set block_db [ord::get_db_block]
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# Repair
# Setup is repaired by sizing, threshold swaps and load splitting only. Rebuffering builds
# trees from the global routes, and on the partition of run 14 it stopped on a net whose
# route reached 1 of its 60 pins (RSZ-0074), also after a fresh global route.
# A level whose ECO settings set eco_reroute_all is routed afresh below, globally too,
# and its edits need no incremental global routing. Incremental global routing stopped
# on the partition's first removed hold buffer (GRT-0703: no segment of the routing
# connects to the pin position), where the routes read back from the database did not
# reach the pins of the net that the removal joined.
set reroute_all [expr {[info exists eco_reroute_all] && $eco_reroute_all}]
if {!$reroute_all} {
  global_route -start_incremental
}
# Edits that the level's ECO settings make before timing repair: port buffers, slew and
# load, clock sinks. Nets whose connections such a step changes without moving a cell go
# into eco_extra_nets, so that they are routed again below.
set eco_extra_nets {}
if {[llength [info procs repair_before_timing]] > 0} {
  repair_before_timing
}
# A level that names eco_hold_corners repairs functional hold in a session of its own with
# those views alone (flow/lib/shift_hold.tcl); the others repair it here with both loaded.
if {[info exists eco_hold_corners]} {
  repair_shift_hold $eco_hold_margin $build_dir/5_route.spef $eco_hold_corners func
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization \
    -max_buffer_percent $hold_buffer_percent
}
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Modes that the functional constraints leave out, where the level's ECO settings name a
# repair for them
if {[llength [info procs repair_other_modes]] > 0} {
  repair_other_modes
}

# Legal placement that moves only new and resized cells
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every cell that is new, resized or moved lose their wires
set touched {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $eco_extra_nets {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    fail "eco: no net $name to route again"
  }
  dict set touched $name $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets changed"

# Pin access again for every cell
# The access points in the database are those of the global route stage. Routed on from
# them after an ECO that sized 330 cells and added 133 (run 38), the detailed router's
# first pass stopped with DRT-1231 at u_rx/crc[9]_reg/SE, as run 30's had at another
# scan enable pin.
pin_access
# The level's global routing goes on with what overflow remains, and so does this step.
if {!$reroute_all} {
  global_route -end_incremental {*}$global_route_args -congestion_report_file $build_dir/5_3_congestion_eco.rpt
} else {
  # Every signal net loses its wires, and the block is routed afresh, globally with the
  # level's own settings and then in detail.
  set removed 0
  foreach net [$block_db getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: the wires of all $removed routed signal nets removed, the block is routed afresh"
  global_route -congestion_iterations $congestion_iterations {*}$global_route_args \
    -congestion_report_file $build_dir/5_3_congestion_eco.rpt
}

set route_args [list -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter [env_or ROUTE_END_ITER 64] -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/5_3_eco_antennas.rpt

# Every threshold flavor in the rows needs fillers of its own flavor (DPL-0050).
set filler_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 5_3_eco

# Timing on the final wires, after the database is written
extract_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_stage_timing 5_3_eco
report_design_area
