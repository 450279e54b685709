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

# Matched insertion
# Core has ten times the registers of half and a hundred times those of quarter, so
# its tree is deeper and reaches its registers about 190 ps later. Core registers
# meet half and quarter registers at every crossing, so the two shallow trees are
# delayed at their pins by a chain of buffers until their median register
# latency is within half a buffer of core's.
proc median_latency {clock} {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] < 0} {
      continue
    }
    lappend latencies [get_property $pin arrival_max_rise]
  }
  if {[llength $latencies] == 0} {
    fail "no register on clock $clock"
  }
  set latencies [lsort -real $latencies]
  return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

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
