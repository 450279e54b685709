# Port partition ECO settings
# Hold keeps room for flat timing at the top, where it read 4 to 6 ps worse.
set eco_hold_margin 8
set eco_setup_margin 2

# The detailed router routes the partition afresh after the ECO. Routed on from the
# existing wires (run 30), with 4,540 nets to route again, its first pass took 48 minutes,
# as long as a full route's, and left 42,706 violations (31,585 in the route itself); its
# third pass then stopped with DRT-1231 on a pin that the ECO had not touched
# (u_tx/seq/entry[57].even_entry[11]_reg/SE has no access point), after the new cells
# beside it had been routed around.
set eco_reroute_all 1

# Port buffers, slew and load, and clock sinks far from their leaf, before timing repair
# Sign-off's electrical check found 570 ports that meet logic with no buffer between, and
# 142 pins over the 320 ps slew limit at SS, worst 411.3 ps, on run 29's routed partition
# without the ECO. Each such port gets a BUFx4 of its own beside its pin, as the top's
# ports do. buffer_ports would add one to every port, also to the 1,100 that a buffer
# already meets, so the step picks the ports itself. New nets are estimated, not
# extracted, so slew and load keep 30% in hand, as in the top's ECO.
proc repair_before_timing {} {
  buffer_bare_ports BUFx4_ASAP7_75t_L
  repair_design -slew_margin 30 -cap_margin 30
  reattach_far_clock_sinks 50
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# A port whose net reaches a cell other than a buffer gets a buffer between: for an input
# the buffer drives the port's old net, for an output the old net drives the buffer. The
# clock ports are the trees' roots and keep their own buffers.
proc buffer_bare_ports {cell} {
  set db [ord::get_db]
  set block_db [ord::get_db_block]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "eco: no cell $cell"
  }
  set added 0
  foreach term [$block_db getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name [$term getName]
    set buffer [odb::dbInst_create $block_db $master "port_buffer_$added"]
    set new_net [odb::dbNet_create $block_db "port_net_$added"]
    set box [$term getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $term disconnect
    $term connect $new_net
    if {[$term getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    }
    incr added
  }
  puts "eco: $added port buffers"
}

# A register far from its leaf buffer
# On run 29 the clock tree left u_credit/buffer.select[3].rank[0]_reg about 100 um south
# of the other sinks of its leaf, and its clock pin reached 91.2 ps of slew at TT against
# 60 ps (sign-off's clocks check). A register clock pin more than limit_um from its leaf
# buffer moves to the nearest leaf buffer of the same clock root, when that one is at most
# half as far; both nets are routed again.
proc reattach_far_clock_sinks {limit_um} {
  set block_db [ord::get_db_block]
  set units [$block_db getDbUnitsPerMicron]
  set limit [expr {$limit_um * $units}]
  set leaves {}
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend leaves $root [list $net $x $y]
      }
    }
  }
  set moved 0
  dict for {root entries} $leaves {
    foreach entry $entries {
      lassign $entry net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $limit} continue
        set best ""
        set best_distance [expr {$distance / 2}]
        foreach other $entries {
          lassign $other other_net other_x other_y
          if {$other_net eq $net} continue
          set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq ""} {
          puts "eco: [$inst getName] is [expr {$distance / $units}] um from its leaf buffer on [$net getName], and no leaf of $root is nearer"
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend ::eco_extra_nets [$net getName] [$best getName]
        puts "eco: [$inst getName] moves from [$net getName] ([expr {$distance / $units}] um) to [$best getName] ([expr {$best_distance / $units}] um)"
        incr moved
      }
    }
  }
  puts "eco: $moved register clock pins moved to a nearer leaf"
}

# Shift mode hold on the routed parasitics. In shift mode the register chain's inputs are
# timed against the mean arrival of the one scan clock, which reaches the registers behind
# clk_quarter later than the mean (run 14: -90.2 ps at FF, reg_in_data into u_regs).
proc repair_other_modes {} {
  repair_shift_hold $::eco_hold_margin $::build_dir/5_route.spef
}
source [file join $::flow_root flow lib shift_hold.tcl]
