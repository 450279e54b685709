# Top level ECO settings
# Setup keeps 25 ps in hand, because the nets that the ECO changes are routed again: in
# run 31 the ECO's sizing left fab_out_data[717] at +5.9 ps, and sign-off read -12.3 ps
# there on the new wires (a BUFx2 from partition 2's pin driving 20.5 fF at 139.7 ps of
# slew).
set eco_hold_margin 10
set eco_setup_margin 25

# Hold is repaired with the fast views alone, in both modes. With the slow and fast views
# in one session, the clocks that the generator's gates divide take the slow corner's
# latency up to the gates at the fast corner too (in such a session the fast corner's
# capture clock crossed each trunk buffer in 35 ps, its launch clock in 20 ps, at
# u_ring_hub.reply_data[2]_reg/SI on the extracted route): against run 29's routed partition views
# the ECO then read functional hold of -127.6 ps (2,785 endpoints) and shift-mode hold of
# -59.3 ps at 3,859 partition pins, and added 8,898 and 9,979 buffers, while sign-off, one
# corner a run, found 12 functional and 29 shift-mode endpoints late by at most 14.7 ps on
# the same routed top (run 30).
set eco_hold_corners {fast}

# Only the nets of new, resized or moved cells are routed again. Routed afresh after the
# ECO (run 37), the top read setup -99.2 ps on its own extraction where it had read
# -49.1 ps before the ECO: the slew buffers that the ECO put on the reset port's wire
# were sized on nets that it could only estimate, and two BUFx2 then drove 20.5 fF
# each on the new route, 85.3 and 123.4 ps.
set eco_reroute_all 0

# Slew and load on the extracted parasitics, then shift mode hold on the routed parasitics,
# with the fast views alone
# The reset ports' buffers at the west end drive wires of up to 306 um to the reset
# registers at the root, which placement and global routing estimated under the slew
# limit; extracted, rst_core_n reached rst_core_q_reg/D with 534.1 ps at SS and four
# more pins were over 320 ps (sign-off's electrical check on run 29's top, before this
# step). Buffers added here have their nets routed again with the ECO's other changes.
# Their new nets are estimated, not extracted, and without a margin the step left a
# BUFx2 driving the last 35.5 fF to rst_core_q_reg/D at 385.6 ps, 71.1 ps late at SS
# (the same check after a first try of this step), so slew and load keep 30% in hand
# and setup is repaired again by sizing.
proc repair_other_modes {} {
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin $::eco_setup_margin -max_utilization $::repair_utilization \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef $::eco_hold_corners shift
}

# Partition clock pins matched again on the routed, extracted tree
# The clock stage matches the 24 partition pins on estimated wires. Routed, the trunks'
# coupling and the half taps' wires to the SRAM buffers leave a column's clk_half and
# clk_quarter pins up to 53 ps (late arrivals at SS) behind its clk_core pin, and flat
# timing missed hold from core into half by 62 to 65 ps in the west partitions (run 32's
# top on run 29's partition, before this step). In each column every pin more than
# eco_pin_window ps ahead of the column's latest at the slow corner gets SLVT delay
# buffers ahead of its tap, as many steps of one buffer (20 ps at SS) as the gap holds,
# a step counted from 13 ps, so that no pin overshoots the latest by more than 7 ps. A
# first try that added at least one buffer to every pin outside the window overshot by
# a step and then delayed the other two pins after it, 20 ps a round; rounding to the
# nearest step did the same from a gap of 12 ps. The slow corner's late arrivals are
# the ones that a session with both corners reads right for the divided clocks
# (flow/lanai_slr/cts.tcl).
set eco_pin_window 8.0
set eco_delay_cell BUFx4_ASAP7_75t_SL

proc pin_late_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$corner eq "slow" && $edge eq "rise"} {
      lappend times [expr {$time * 1e12}]
    }
  }
  if {[llength $times] == 0} {
    fail "eco: no clock arrival at $pin at the slow corner"
  }
  return [tcl::mathfunc::max {*}$times]
}

proc add_tap_delay {tap} {
  set block_db [ord::get_db_block]
  set buffer [$block_db findInst $tap]
  if {$buffer eq "NULL"} {
    fail "eco: no clock tap $tap"
  }
  set index 0
  while {[$block_db findInst ${tap}_eco_delay_$index] ne "NULL"} {
    incr index
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  lassign [$buffer getLocation] x y
  set delay [odb::dbInst_create $block_db [[ord::get_db] findMaster $::eco_delay_cell] ${tap}_eco_delay_$index]
  $delay setLocation [expr {$x - 700 * ($index % 4)}] [expr {$y + 540 * ($index / 4 + 1)}]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block_db ${tap}_eco_delay_${index}_out]
  $delayed setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delayed
  $input connect $delayed
  lappend ::eco_extra_nets [$feed getName]
}

proc match_partition_pins {} {
  set block_db [ord::get_db_block]
  set step 20.0
  set added 0
  for {set column 0} {$column < 8} {incr column} {
    set partition "g_port\[$column\].u_port"
    for {set round 0} {$round < 3} {incr round} {
      set arrival {}
      foreach {gate pin} {core clk_core half clk_half quarter clk_quarter} {
        dict set arrival $gate [pin_late_arrival $partition/$pin]
      }
      set latest [tcl::mathfunc::max {*}[dict values $arrival]]
      puts [format "eco: partition %d round %d: core %.1f half %.1f quarter %.1f ps (late, SS)" $column $round \
        [dict get $arrival core] [dict get $arrival half] [dict get $arrival quarter]]
      set changed 0
      dict for {gate time} $arrival {
        set gap [expr {$latest - $time}]
        if {$gap <= $::eco_pin_window} {
          continue
        }
        set count [expr {int(floor($gap / $step + 0.35))}]
        if {$count == 0} {
          continue
        }
        for {set i 0} {$i < $count} {incr i} {
          add_tap_delay clock_${gate}_tap_$column
        }
        incr added $count
        incr changed
      }
      if {$changed == 0} {
        break
      }
    }
  }
  puts "eco: $added delay buffers ahead of the partitions' clock taps"
}

proc repair_before_timing {} {
  match_partition_pins
}
