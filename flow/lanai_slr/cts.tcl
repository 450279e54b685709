# Top level clock trees
# The trunk takes clk_core from the northwest corner along the north strip and down
# the pin channel of column 3 to the generator's gates in the middle of the channel.
# From there core, half and quarter each leave through the same H-tree in the channel:
# a root buffer beside the gate, two buffers at the middles of the west and east
# halves, four at the middles of the column pairs and a tap at each column's middle,
# which drives the partition's clock pin. The top's own registers hang from a local
# buffer at their nearest tap, and only those local nets and the ring clock get trees
# from the tree builder.

set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set trunk_cell BUFx12f_ASAP7_75t_L
set local_cell BUFx8_ASAP7_75t_L

proc um {value} {
  return [expr {int(round($value * $::units))}]
}

# A clock buffer at a point (um), fed by in_net; returns its output net.
proc clock_buffer {name master_name x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm Y] connect $out_net
  lappend ::clock_buffers $inst
  return $out_net
}

# Every input pin on a net, taken off it
proc take_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  return $loads
}

proc gate_output_net {gate} {
  set inst [[ord::get_db_block] findInst u_clock_gen.u_gate_$gate.gate]
  if {$inst eq "NULL"} {
    fail "no clock gate u_clock_gen.u_gate_$gate.gate"
  }
  return [[$inst findITerm GCLK] getNet]
}

proc center_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
}

# Floorplan points
set partitions {}
for {set port 0} {$port < 8} {incr port} {
  set inst [$block_db findInst "g_port\\\[$port\\\].u_port"]
  if {$inst eq "NULL"} {
    fail "no partition g_port\[$port\].u_port"
  }
  lappend partitions $inst
}
set column_x [lmap inst $partitions {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $units}}]
set channel_bottom [expr {[[[lindex $partitions 0] getBBox] yMax] / double($units)}]
set channel_top [expr {[[[$block_db findInst {g_port\[0\].u_ram0.u_ram}] getBBox] yMin] / double($units)}]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set die_top [expr {[[$block_db getDieArea] yMax] / double($units)}]
set north_y [expr {$die_top - 2.0}]
set sram_middle_y [expr {($channel_top + $die_top) / 2}]
set root_x [expr {[[$block_db getDieArea] xMax] / 2.0 / $units}]

# Trunk from the corner to the root
# Five buffers in equal steps along the wire, the last in column 3's pin channel
set clock_buffers {}
set root_net [[[$block_db findInst u_clock_gen.u_gate_core.gate] findITerm CLK] getNet]
set root_loads [take_loads $root_net]
set trunk_start 20.0
set trunk_step [expr {([lindex $column_x 3] - $trunk_start + $north_y - $sram_middle_y) / 4}]
set trunk_points {}
for {set step 0} {$step < 4} {incr step} {
  lappend trunk_points [list [expr {$trunk_start + $step * $trunk_step}] $north_y]
}
lappend trunk_points [list [lindex $column_x 3] $sram_middle_y]
set net $root_net
set index 0
foreach point $trunk_points {
  set net [clock_buffer clock_trunk_$index $trunk_cell {*}$point $net]
  incr index
}
set trunk_end $net
set generator_loads {}
foreach iterm $root_loads {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $trunk_end
  } else {
    lappend generator_loads $iterm
  }
}

# Matched trees from the gates
# Each gate drives a root buffer beside it. Half's tap drives the partition pin and a
# buffer in the column's SRAM pin channel, between the two SRAM clock pins.
set root_cell BUFx16f_ASAP7_75t_L
set level_one [list [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}] \
  [expr {([lindex $column_x 4] + [lindex $column_x 7]) / 2}]]
# The ring root mux takes the gated core clock in test mode. Its core input is found
# as the gate that feeds the driver of clk_ring_root.
set ring_root_net [$block_db findNet clk_ring_root]
if {$ring_root_net eq "NULL"} {
  fail "no net clk_ring_root"
}
set ring_mux_inputs {}
foreach iterm [[[$ring_root_net getFirstOutput] getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
    lappend ring_mux_inputs [[[[$iterm getNet] getFirstOutput] getInst] getName]
  }
}

# The three trees run trunk_rows rows apart. One row apart (until run 31) their M6
# trunks lay on neighbouring tracks, and half's, in the middle, had twice the coupling
# capacitance of the other two (root net 62.3 fF against 30.1 and 31.4 fF in the SS
# extraction): its pins were clocked 48 ps after core's at the slow corner and 21 ps at
# the fast one, and flat timing missed hold by 72.8 ps from core into half inside the
# partitions (run 31).
set trunk_rows 8
set local_nets {}
set matched {}
set row_offset -1
foreach gate {core half quarter} {
  set gate_net [gate_output_net $gate]
  set loads [take_loads $gate_net]
  set y [expr {$channel_y + $row_offset * $trunk_rows * $row_height}]
  incr row_offset

  set root [clock_buffer clock_${gate}_root $root_cell [expr {$root_x + 2.0}] $y $gate_net]
  set taps {}
  # With one buffer for four taps, the outer columns' taps sat 1.5 column pitches from it
  # and the inner ones 0.5, and the partitions' pins in columns 0, 3, 4 and 7 were
  # clocked 40 ps after the others at the fast corner (run 30). Each tap now has a pair
  # buffer half a pitch away.
  for {set half_index 0} {$half_index < 2} {incr half_index} {
    set one [clock_buffer clock_${gate}_l1_$half_index $root_cell [lindex $level_one $half_index] $y $root]
    for {set pair [expr {2 * $half_index}]} {$pair < 2 * $half_index + 2} {incr pair} {
      set pair_x [expr {([lindex $column_x [expr {2 * $pair}]] + [lindex $column_x [expr {2 * $pair + 1}]]) / 2}]
      set two [clock_buffer clock_${gate}_l2_$pair $root_cell $pair_x $y $one]
      for {set column [expr {2 * $pair}]} {$column < 2 * $pair + 2} {incr column} {
        lappend taps [clock_buffer clock_${gate}_tap_$column $trunk_cell [lindex $column_x $column] $y $two]
      }
    }
  }

  set locals {}
  set sram_pins {}
  foreach iterm $loads {
    set inst_name [[$iterm getInst] getName]
    if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_port$} $inst_name -> column]} {
      $iterm connect [lindex $taps $column]
      continue
    }
    if {$gate eq "core" && $inst_name in $ring_mux_inputs} {
      set ring_mux [clock_buffer clock_core_ring_mux $local_cell [center_x $iterm] \
        [expr {$y + 4 * $row_height}] [lindex $taps 0]]
      $iterm connect $ring_mux
      lappend matched [list ring_shift clock_core_ring_mux]
      continue
    }
    if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_ram[01]\.u_ram$} $inst_name -> column]} {
      dict lappend sram_pins $column $iterm
      continue
    }
    set x [center_x $iterm]
    set nearest 0
    for {set column 1} {$column < 8} {incr column} {
      if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
        set nearest $column
      }
    }
    dict lappend locals $nearest $iterm
  }
  dict for {column iterms} $sram_pins {
    set pin_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x_db pin_y_db
      set pin_y [expr {$pin_y + $pin_y_db / double($units) / [llength $iterms]}]
    }
    set sram_net [clock_buffer clock_${gate}_sram_$column $trunk_cell [lindex $column_x $column] $pin_y \
      [lindex $taps $column]]
    lappend matched [list [expr {$gate eq "half" ? "sram" : $gate}] clock_${gate}_sram_$column]
    foreach iterm $iterms {
      $iterm connect $sram_net
    }
  }
  dict for {column iterms} $locals {
    set local [clock_buffer clock_${gate}_local_$column $local_cell [lindex $column_x $column] \
      [expr {$y + 3 * $row_height}] [lindex $taps $column]]
    foreach iterm $iterms {
      $iterm connect $local
    }
    lappend local_nets [$local getName]
    lappend matched [list [expr {$gate eq "core" ? "core_reference" : $gate}] clock_${gate}_local_$column]
  }
}

# Generator registers
# The divider counter, the core gate's enable and the reset registers run on the
# ungated clock, but they are clocked near the latency of the other top registers
# rather than at the root.
# At the root they stood 400 to 600 ps ahead of every register that their scan
# chain and quarter_phase feed, which no hold repair can cover. Late, their enables
# reach the gates with a cycle less the H-tree and the partition's tree, so they are
# matched a little early (generator_lead) to keep that path within the cycle at the
# slow corner.
# They are matched at the slow corner, where their own paths bind: rst_core_n into
# every partition and the gate enables must meet setup within the cycle, while their
# hold into the other clocks' registers kept 17 ps or more at the fast corner (run 20).
# Their chain of 23 delay buffers grew 1.58 times from the fast to the slow corner and
# the partitions' pins and trees 1.45 times, so matched at the fast corner they stood
# 24 ps behind the partitions' registers at the slow corner, and rst_core_n missed setup
# into partition 0.
set generator_corner slow
if {[llength $generator_loads] > 0} {
  set generator [clock_buffer clock_core_generator $local_cell $root_x \
    [expr {$channel_y + 4 * $row_height}] $trunk_end]
  foreach iterm $generator_loads {
    $iterm connect $generator
  }
  lappend matched [list generator clock_core_generator $generator_corner]
}

# Trees below the local buffers and on the ring clock
set ring_net [$block_db findNet clk_ring_root]
if {$ring_net eq "NULL"} {
  fail "no net clk_ring_root"
}
lappend local_nets [$ring_net getName]
puts "clock tree: tree builder on [llength $local_nets] nets: $local_nets"
clock_tree_synthesis \
  -clk_nets $local_nets \
  -root_buf $local_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# Leaf buffers beside their registers
# In run 18 twelve of the top's register clock pins were over 60 ps of slew at TT, worst
# 73.8 ps in the ring hub. A leaf buffer that the tree builder left more than 10 um from
# the middle of its registers is moved there, and legalized with the other clock buffers.
set leaves_moved 0
foreach inst [$block_db getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set points {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [um 10]} {
    $inst setLocation $x $y
    incr leaves_moved
  }
}
puts "clock tree: $leaves_moved leaf buffers moved to their registers"

# Latency matched to the partitions' registers
# The partitions' registers sit behind their own trees, about 200 to 400 ps past their
# clock pins, and port budgets and every path between the top's registers or the SRAMs
# and a partition count from those registers. Each local and SRAM buffer therefore gets
# a chain of delay buffers in front of it, until the median latency of its sinks is
# within 10 ps of the partitions' pins plus the partition's own tree, as its timing
# model states it (midway between its shortest and longest path). The match is made at
# the fast corner, where hold binds. The delay buffers are SLVT, because their delay
# grows from the fast to the slow corner by about the factor of the partition's tree
# (1.5). With LVT ones (1.7) the top's registers matched at the fast corner stood
# 70 ps behind the partitions' at the slow corner, and the port budgets, which count
# from the top's registers, lost that much on every partition input.
set match_corner fast

# The partition's registers' mean clock latency behind a pin, as its abstract stage
# measured it (flow/lib/clock_latency.tcl). Until run 30 this was taken midway between
# the timing model's min and max clock tree paths. Those models had been written without
# wire parasitics, and their midpoint on clk_core was 87 ps (fast) and 112 ps (slow) short
# of the core registers' mean, so the top's registers and SRAMs were clocked about that
# much ahead of the partitions' (flat, make clock-skew, run 30).
proc partition_tree_latency {pin corner} {
  set path $::partition_dir/lanai_port_$corner.latency
  if {![file exists $path]} {
    fail "no $path: the partition's abstract has no clock latency for the $corner corner"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "$path: unreadable line '$line'"
    }
    if {[lindex $line 0] eq $pin} {
      return [lindex $line 1]
    }
  }
  fail "$path has no latency for $pin"
}

# Clock pins of registers and macros below a net, through buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[clock_sinks $out]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Median rising clock arrival at the pins at one corner (ps)
# With both corners loaded, OpenSTA gives a generated clock the fast corner's early
# source latency and the slow corner's late one at every corner. So the fast corner
# compares early arrivals, the ones that hold there uses, and the slow corner late ones.
proc median_arrival {pins {match_corner ""}} {
  if {$match_corner eq ""} {
    set match_corner $::match_corner
  }
  set side [expr {$match_corner eq "slow" ? "max" : "min"}]
  sta::worst_slack_cmd max
  set times {}
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$corner eq $match_corner && $edge eq "rise"} {
        lappend times [expr {$time * 1e12}]
      }
    }
  }
  if {[llength $times] == 0} {
    fail "no clock arrival at [lindex $pins 0] at the $match_corner corner"
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

estimate_parasitics -placement
set delay_cell BUFx4_ASAP7_75t_SL

# A chain of count delay buffers in front of a buffer
proc add_delays {buffer count} {
  global block_db delay_cell clock_buffers
  set name [$buffer getName]
  set input [$buffer findITerm A]
  set location [$buffer getLocation]
  for {set step 0} {$step < $count} {incr step} {
    set index [llength [lsearch -all -glob [lmap inst $clock_buffers {$inst getName}] ${name}_delay_*]]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block_db [[ord::get_db] findMaster $delay_cell] ${name}_delay_$index]
    $delay setLocation [expr {[lindex $location 0] - 700 * ($index % 6)}] \
      [expr {[lindex $location 1] - 540 * ($index / 6 + 1)}]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block_db ${name}_delay_${index}_out]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $input connect $delayed
    lappend clock_buffers $delay
  }
}

# Partition pins level with each other
# The three trees leave three gates and load their taps differently (half's taps also
# drive the SRAMs' buffers), and the partitions' constraints take their clk_core,
# clk_half and clk_quarter pins as clocked together. In run 30, port 0's clk_half and
# clk_quarter pins were clocked 36 and 44 ps after its clk_core pin at the slow corner,
# and flat timing missed hold by 74.1 ps inside the partitions where core meets half
# and quarter. Every tap whose partition pin is more than pin_window ps ahead of the
# latest of the 24 at the match corner gets delay buffers ahead of it: half the gap at a
# first guess of 12 ps a buffer, then rounds at the step measured on each chain. The
# window is about one delay buffer's step at the fast corner: with 4 ps, each round's
# overshoot made a new latest pin, and six rounds added 30 ps to every pin while the
# spread stayed at 10 to 12 ps, where the pair buffers alone had left it (run 31).
set pin_window 12.0
set tap_pins {}
foreach {gate pin} {core clk_core half clk_half quarter clk_quarter} {
  for {set column 0} {$column < 8} {incr column} {
    dict set tap_pins clock_${gate}_tap_$column "[[lindex $partitions $column] getName]/$pin"
  }
}
set tap_step {}
set tap_last {}
for {set round 0} {$round < 6} {incr round} {
  set arrival {}
  dict for {tap pin} $tap_pins {
    dict set arrival $tap [median_arrival [list $pin]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
  puts "clock tree: partition pins round $round: [format %.1f $earliest] to [format %.1f $latest] ps at the $match_corner corner"
  set changed 0
  dict for {tap time} $arrival {
    set buffer [$block_db findInst $tap]
    set count [llength [lsearch -all -glob [lmap inst $clock_buffers {$inst getName}] ${tap}_delay_*]]
    if {[dict exists $tap_last $tap]} {
      lassign [dict get $tap_last $tap] last_time last_count
      if {$count > $last_count && ($time - $last_time) / ($count - $last_count) > 3.0} {
        dict set tap_step $tap [expr {($time - $last_time) / ($count - $last_count)}]
      }
    }
    dict set tap_last $tap [list $time $count]
    set gap [expr {$latest - $time}]
    if {$gap <= $pin_window} {
      continue
    }
    if {[dict exists $tap_step $tap]} {
      set add [expr {int(round($gap / [dict get $tap_step $tap]))}]
    } else {
      set add [expr {max(1, int(floor($gap / 24.0)))}]
    }
    if {$add < 1} {
      continue
    }
    add_delays $buffer $add
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

foreach {gate pin} {core clk_core half clk_half quarter clk_quarter} {
  set partition_pins [lmap inst $partitions {format "%s/%s" [$inst getName] $pin}]
  set target($gate) [expr {[median_arrival $partition_pins] + [partition_tree_latency $pin $match_corner]}]
  puts "clock tree: $gate target latency [format %.1f $target($gate)] ps at the $match_corner corner"
}

set partition_pins [lmap inst $partitions {format "%s/clk_core" [$inst getName]}]
set generator_lead 25.0
set target(generator) [expr {[median_arrival $partition_pins $generator_corner] \
  + [partition_tree_latency clk_core $generator_corner] - $generator_lead}]
puts "clock tree: generator target latency [format %.1f $target(generator)] ps at the $generator_corner corner"

# The SRAMs take their half clock sram_lead ahead of the partitions' registers. Matched
# level, the partitions' outputs into the SRAMs had almost no hold to spare at the fast
# corner: shift-mode repair added 11,581 buffers, worst at wd_in, and sign-off found
# rp_addr into addr_in 13.5 ps short (run 18). The read data back into the partitions
# gives up as much hold, and still had 34.5 ps at SS at global route (run 20).
set sram_lead 60.0
set target(sram) [expr {$target(half) - $sram_lead}]

# The top's four core registers fix every partition input and output budget, which
# counts from their mean late arrival. Their 13 to 15 delay buffers are derated 5% each
# way and share nothing with a partition's clock pin, while the partition's own tree is
# folded into its model's setup and hold values, which take no derate. Matched level at the fast corner, they stood 24 ps (FF) and
# 52 ps (SS) behind the partitions' registers after global routing, and fab_in_valid[0]
# missed setup by that at SS. They are matched ahead by reference_lead.
set reference_lead 25.0
set target(core_reference) [expr {$target(core) - $reference_lead}]

# In shift mode the ring side's registers take the gated core clock through the mux
# and the ring tree, so the mux input is matched that much ahead of the core target.
# It stood about 70 ps behind the other registers on every scan chain that passes
# the hub.
set ring_sinks [clock_sinks $ring_root_net]
set ring_mux_ring_input [lindex [lmap iterm [[[$ring_root_net getFirstOutput] getInst] getITerms] {
  expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [[[$block_db findBTerm clk_ring] getNet] getName] ?
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}] 0]
set ring_depth [expr {[median_arrival $ring_sinks] - [median_arrival [list $ring_mux_ring_input]]}]
set target(ring_shift) [expr {$target(core) - $ring_depth}]
puts "clock tree: ring tree [format %.1f $ring_depth] ps below the mux at the $match_corner corner"

# Half the gap at a first guess of 12 ps a buffer, then rounds at the step measured on
# each chain, so that no chain overshoots by more than a buffer.
set step_ps {}
set last_latency {}
set last_count {}
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  foreach item $matched {
    lassign $item gate name corner
    set buffer [$block_db findInst $name]
    set latency [median_arrival [clock_sinks [[$buffer findITerm Y] getNet]] $corner]
    set count [llength [lsearch -all -glob [lmap inst $clock_buffers {$inst getName}] ${name}_delay_*]]
    if {[dict exists $last_count $name] && $count > [dict get $last_count $name]} {
      set measured [expr {($latency - [dict get $last_latency $name]) / ($count - [dict get $last_count $name])}]
      if {$measured > 5.0} {
        dict set step_ps $name $measured
      }
    }
    dict set last_latency $name $latency
    dict set last_count $name $count
    set gap [expr {$target($gate) - $latency}]
    if {$gap <= 10.0} {
      continue
    }
    if {[dict exists $step_ps $name]} {
      set add [expr {max(1, int(round($gap / [dict get $step_ps $name])))}]
    } else {
      set add [expr {max(1, int(floor($gap / 24.0)))}]
    }
    add_delays $buffer $add
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach item $matched {
  lassign $item gate name corner
  set buffer [$block_db findInst $name]
  set count [llength [lsearch -all -glob [lmap inst $clock_buffers {$inst getName}] ${name}_delay_*]]
  puts "clock tree: $count delay buffers ahead of $name, median sink latency\
    [format %.1f [median_arrival [clock_sinks [[$buffer findITerm Y] getNet]] $corner]] ps against [format %.1f $target($gate)] ps"
}

# Every clock buffer on a legal site, then fixed
detailed_placement
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
}

# The reset registers at the root are freed for legalization. Setup repair upsizes
# them, and rst_core_q_reg then overlapped a fixed delay buffer of the generator's chain
# beside it, which no legalizer could resolve with both fixed.
foreach name {rst_core_q_reg rst_half_q_reg rst_quarter_q_reg} {
  [$block_db findInst $name] setPlacementStatus PLACED
}

# Shift mode hold, ahead of the stage's functional repair
repair_shift_hold $hold_margin
