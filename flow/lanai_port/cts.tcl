# Port partition clock trees
# clk_core, clk_half and clk_quarter enter side by side in the middle of the north
# edge, and each gets its own tree of LVT buffers routed on M4 to M6.

# The tree builder gives the clock gates a tree of their own and pads every other
# branch up to the latest branch behind a gate. Clusters of up to 8 gates within 30 um
# take the gates' tree from four levels to three, and with BUFx12f leaves and the long
# wire from the pins buffered (by repair, which may take SLVT), core's median register
# latency at SS fell from 408 to 339 ps on run 14's placement (run 19).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of the rising edge at each register of a clock, by instance name
proc register_latencies {clock} {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] < 0} {
      continue
    }
    dict set latencies [get_full_name $cell] [get_property $pin arrival_max_rise]
  }
  if {[dict size $latencies] == 0} {
    fail "no register on clock $clock"
  }
  return $latencies
}

proc median_latency {clock} {
  set latencies [lsort -real [dict values [register_latencies $clock]]]
  return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

# Core branches balanced on the timer
# The builder pads its branches by its own delay model, and on run 22's placement that
# left 101 ps at SS between the receive unit's input lanes and the far leaves of the
# ungated registers' tree. Here each branch is measured with the flow's parasitics. The
# builder's delay buffers (named delaybuf) are taken out from the root down ahead of any
# branch that reaches above the window, while its latest register stays at or above the
# median. Then each branch that reaches below the window gets a buffer ahead of the
# highest clock cell whose registers all stay at or below the median.
proc clock_output {inst} {
  if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Earliest and latest register below a clock net. Each clock cell on the way gets an
# entry in ::branches: instance, clock input, earliest, latest, depth, parent's name.
proc branch_range {net depth parent} {
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $::latencies $name]} {
      set range [lrepeat 2 [dict get $::latencies $name]]
    } else {
      set output [clock_output $inst]
      if {$output eq ""} {
        continue
      }
      set range [branch_range $output [expr {$depth + 1}] [$inst getName]]
      if {[lindex $range 0] eq ""} {
        continue
      }
      dict set ::branches [$inst getName] [list $inst $iterm {*}$range $depth $parent]
    }
    lassign $range first last
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  return [list $low $high]
}

proc measure_branches {} {
  set ::latencies [register_latencies core]
  set ::branches {}
  branch_range [[[ord::get_db_block] findBTerm clk_core] getNet] 0 ""
}

proc below_any {name chosen} {
  while {$name ne ""} {
    set name [lindex [dict get $::branches $name] 5]
    if {$name in $chosen} {
      return 1
    }
  }
  return 0
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set balance_cell BUFx12f_ASAP7_75t_L
set balance_window 30.0
measure_branches
set core_median [median_latency core]
set floor [expr {$core_median - $balance_window}]
set ceiling [expr {$core_median + $balance_window}]

# Delay buffers over the window
set removed 0
while {$removed < 8} {
  set candidates {}
  foreach {name branch} $branches {
    lassign $branch inst input low high depth
    if {![string match *delaybuf* $name] || $high <= $ceiling} {
      continue
    }
    set delay [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival $input]}]
    if {$high - $delay >= $core_median} {
      lappend candidates [list $inst $depth]
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  set inst [lindex [lsort -integer -index 1 $candidates] 0 0]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
  estimate_parasitics -placement
  measure_branches
}

# Padding under the window
# The first pass assumes 30 ps a buffer, and later passes the largest step seen.
set added 0
set step 30.0
for {set pass 0} {$pass < 6} {incr pass} {
  set chosen {}
  foreach {name branch} [lsort -stride 2 -integer -index {1 4} $branches] {
    lassign $branch inst input low high
    if {$low < $floor && $high + $step <= $core_median && ![below_any $name $chosen]} {
      lappend chosen $name
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  set before {}
  foreach name $chosen {
    lassign [dict get $branches $name] inst input low high
    dict set before $name $high
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $balance_cell] \
      clk_core_balance_$added]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [$input getNet]
    set buffer_net [odb::dbNet_create [ord::get_db_block] clk_core_balance_${added}_out]
    $buffer_net setSigType CLOCK
    $input disconnect
    $input connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  measure_branches
  set step 0.0
  foreach name $chosen {
    set step [expr {max($step, [lindex [dict get $branches $name] 3] - [dict get $before $name])}]
  }
}
set latencies [lsort -real [dict values $latencies]]
puts [format "clock tree: %d delay buffers taken out and %d added, core from %.1f to %.1f ps at the registers, median %.1f ps (was %.1f ps)" \
  $removed $added [lindex $latencies 0] [lindex $latencies end] [median_latency core] $core_median]

# Matched insertion
# Core has ten times the registers of half and a hundred times those of quarter, so
# its tree is deeper and reaches its registers about 190 ps later. Core registers
# meet half and quarter registers at every crossing, so the two shallow trees are
# delayed at their pins by a chain of buffers until their median register
# latency is within half a buffer of core's.
set delay_cell BUFx4_ASAP7_75t_L
set core_latency [median_latency core]
foreach {clock port} {half clk_half quarter clk_quarter} {
  set added 0
  while {1} {
    set gap [expr {$core_latency - [median_latency $clock]}]
    if {$gap < 12.0 || $added >= 16} {
      break
    }
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set term_box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    set name ${port}_match_$added
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $delay_cell] $name]
    $inst setLocation [$term_box xMin] [expr {[$term_box yMin] - 4000 - 600 * $added}]
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $out_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $out_net
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts "clock tree: $added buffers ahead of $clock, median latency [format %.1f [median_latency $clock]] ps against core's [format %.1f $core_latency] ps"
}
detailed_placement

# Register clock pins far from their leaf
# On run 33's routed partition the tree left half_rst_n_reg far from its leaf buffer,
# and its clock pin reached 95.7 ps of slew at TT against 60 ps (sign-off's clocks check).
# The ECO moved such pins after routing (run 31, run 32); here they move before the
# repair and routing, on the same rule: a register clock pin more than 50 um from its
# leaf buffer goes to the nearest leaf of the same tree, when that one is at most half as
# far.
source [file join $flow_root flow lib partition_repair.tcl]
reattach_far_clock_sinks 50

# Scan chains in clock order
source $flow_root/flow/lib/scan_stitch.tcl
# On run 13's trees a 3 ps window cut the chains' length from 69 to 41 mm, and the
# scan inputs under the hold margin rose from 367 to 872.
set chain_order [order_chains_by_clock $build_dir/scan_chains.order 3.0]
set handle [open $build_dir/4_cts.scan.order w]
foreach {chain members} $chain_order {
  foreach inst $members {
    puts $handle "$chain [$inst getName]"
  }
}
close $handle
