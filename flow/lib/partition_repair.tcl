# Partition repair steps shared by the clock and ECO stages
# buffer_bare_ports puts a buffer between each port and the logic it meets, and
# reattach_far_clock_sinks moves a register clock pin that lies far from its leaf buffer
# to a nearer leaf of the same tree. The clock stage runs the second before routing, and
# the ECO runs both on the routed database.

# A port whose net reaches a cell other than a buffer gets a buffer between: for an input
# the buffer drives the port's old net, for an output the old net drives the buffer. The
# clock ports are the trees' roots and keep their own buffers.
proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# Buffers and nets are named PREFIX_buffer_N and PREFIX_net_N.
proc buffer_bare_ports {cell prefix} {
  set db [ord::get_db]
  set block_db [ord::get_db_block]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "port buffers: no cell $cell"
  }
  # Clock ports by their clocks, since before the trees are built their nets may still
  # be typed as signals
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach term [$block_db getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$term getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name [$term getName]
    set buffer [odb::dbInst_create $block_db $master "${prefix}_buffer_$added"]
    set new_net [odb::dbNet_create $block_db "${prefix}_net_$added"]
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
  puts "port buffers: $added $cell ($prefix)"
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
          puts "clock sinks: [$inst getName] is [expr {$distance / $units}] um from its leaf buffer on [$net getName], and no leaf of $root is nearer"
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend ::eco_extra_nets [$net getName] [$best getName]
        puts "clock sinks: [$inst getName] moves from [$net getName] ([expr {$distance / $units}] um) to [$best getName] ([expr {$best_distance / $units}] um)"
        incr moved
      }
    }
  }
  puts "clock sinks: $moved register clock pins moved to a nearer leaf"
}
