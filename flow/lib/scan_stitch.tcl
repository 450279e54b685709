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
