# Port partition ECO settings
# Hold keeps room for flat timing at the top, where it read 4 to 6 ps worse.
set eco_hold_margin 8

# The ECO sizes cells and adds buffers on the routed partition, and only the nets of new,
# resized or moved cells are routed again. Those nets are estimated, not extracted, when
# the repair reads them, so setup keeps 15 ps in hand.
set eco_setup_margin 15

# The partition is not routed afresh: run 36 did that after removing 383 hold buffers and
# had not finished after five hours. The port buffers and the hold buffers in excess are
# handled at global route since run 37, so the ECO removes no cell, and incremental
# global routing, which stopped on a removed buffer's joined net (GRT-0703), can take
# its edits up.
set eco_reroute_all 0

# Clock sinks far from their leaf
# On run 37 the clock tree left half_rst_n_reg 64 um from its leaf buffer on
# clknet_1_1__leaf_clk_half_regs, with its 12 other sinks about 60 um to the north, and
# sign-off read 68.95 ps of clock slew there at TT against 60 ps. No other leaf of the
# tree lies nearer, so a clock buffer goes halfway along the wire and drives the far
# register alone.
proc buffer_far_clock_sinks {limit_um cell} {
  set block_db [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "clock sinks: no cell $cell"
  }
  set limit [expr {$limit_um * [$block_db getDbUnitsPerMicron]}]
  set far {}
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*leaf* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $iterm $net $driver_x $driver_y $x $y]
      }
    }
  }
  set index 0
  foreach entry $far {
    lassign $entry iterm net driver_x driver_y x y
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block_db $master clock_sink_buffer_$index]
    set sink_net [odb::dbNet_create $block_db clock_sink_net_$index]
    $sink_net setSigType CLOCK
    $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    $iterm disconnect
    $iterm connect $sink_net
    lappend ::eco_extra_nets [$net getName]
    puts "clock sinks: [$inst getName] is [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / [$block_db getDbUnitsPerMicron]}] um from the driver of [$net getName], buffered"
    incr index
  }
  puts "clock sinks: $index far register clock pins buffered"
}

# Clock sinks, then slew and load on the extracted wires, before timing repair
# Sign-off read 13 pins over the 320 ps slew limit at SS on run 37, worst 328.7 ps. New
# nets are estimated, not extracted, so slew and load keep 30% in hand, as in the top's ECO.
proc repair_before_timing {} {
  buffer_far_clock_sinks 55 BUFx4f_ASAP7_75t_L
  repair_design -slew_margin 30 -cap_margin 30
}

# Shift mode hold on the routed parasitics. In shift mode the register chain's inputs are
# timed against the mean arrival of the one scan clock, which reaches the registers behind
# clk_quarter later than the mean (run 14: -90.2 ps at FF, reg_in_data into u_regs).
proc repair_other_modes {} {
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef
}
source [file join $::flow_root flow lib shift_hold.tcl]
