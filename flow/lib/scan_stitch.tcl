# Scan chains stitched by location
# The flops are cut into scan_chain_count bands by height, with equal counts, and
# each band is walked in rows of scan_row_height, west to east and back. A chain
# never ends on the first stage of a synchronizer, whose output would otherwise
# reach scan_out. Each SDFH inverts from SI to QN, so a chain inverts once per flop.
# The chain file lists: chain, scan_in port, scan_out port, flops, inversions.

set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of a list of flops in rows of the given height
proc serpentine {flops row_height} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $order] {lindex $item 2}]
}

# A chain whose last flop is a synchronizer's first stage takes an earlier flop last.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_reg [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    fail "a scan chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Net of a port, created when the port has none
proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    fail "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $term connect $net
  }
  return $net
}

# Joins one chain: from_net feeds the first SI, each QN the next SI, and the last QN
# drives to_term (an instance pin or a port), which is freed from what held it.
proc join_chain {chain from_net} {
  set net $from_net
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# The RTL ties scan_out low: the port leaves the tie net, and a tie cell left with
# nothing to drive goes with its net.
proc drive_port {name net} {
  set term [[ord::get_db_block] findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    set loads [llength [$old getBTerms]]
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# Chain file
proc write_chain_file {path rows} {
  set handle [open $path w]
  puts $handle "# chain scan_in scan_out flops inversions"
  foreach row $rows {
    puts $handle [join $row " "]
  }
  close $handle
}

# Chains ordered after the clock tree
# With the tree built, a hop between flops on different clock branches needs a hold
# buffer unless its launch is the later one. Each chain keeps its flops, its first and
# its last, and its interior is regrouped by clock leaf net. The next branch is the
# nearest one among those within window_ps of the latest branch left, and its flops
# are walked nearest first. Taking branches strictly by latency made a long hop at
# nearly every branch (run 13). Buffers left driving nothing are removed.
proc order_chains_by_clock {order_path window_ps} {
  set block [ord::get_db_block]
  if {![file exists $order_path]} {
    fail "no scan chain order $order_path"
  }
  set chains [dict create]
  set handle [open $order_path]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> chain name]} {
      fail "unparsed line in $order_path: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "scan chain order names $name, which is not in the design"
    }
    dict lappend chains $chain $inst
  }
  close $handle

  set new_order {}
  dict for {chain members} $chains {
    set first [lindex $members 0]
    set last [lindex $members end]
    set branches [dict create]
    foreach inst [lrange $members 1 end-1] {
      dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf flops} $branches {
      set latencies [lsort -real [lmap inst $flops {
        get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_min_rise
      }]]
      lappend keyed [list [lindex $latencies [expr {[llength $latencies] / 2}]] $flops]
    }
    set ordered [list $first]
    lassign [flop_center $first] x y
    set waiting [lsort -real -decreasing -index 0 $keyed]
    while {[llength $waiting] > 0} {
      set latest [lindex $waiting 0 0]
      set best 0
      set best_distance inf
      set index 0
      foreach item $waiting {
        lassign $item latency flops
        if {$latest - $latency > $window_ps} {
          break
        }
        foreach inst $flops {
          lassign [flop_center $inst] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      set rest [lindex $waiting $best 1]
      set waiting [lreplace $waiting $best $best]
      while {[llength $rest] > 0} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $rest]} {incr index} {
          lassign [flop_center [lindex $rest $index]] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set inst [lindex $rest $best]
        lappend ordered $inst
        lassign [flop_center $inst] x y
        set rest [lreplace $rest $best $best]
      }
    }
    lappend ordered $last
    if {[llength $ordered] != [llength $members]} {
      fail "chain $chain lost flops in reordering"
    }

    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set previous [lindex $ordered [expr {$index - 1}]]
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan"]
        [$previous findITerm QN] connect $net
      }
      set si [[lindex $ordered $index] findITerm SI]
      $si disconnect
      $si connect $net
    }
    lappend new_order $chain $ordered
    puts "scan: chain $chain ordered in [dict size $branches] clock branches"
  }

  # Buffers and inverters that drove only scan inputs
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0)} {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan: $removed buffers without loads removed"
  return $new_order
}
