# Port partition global placement

# At 0.70 the placer packed the core's logic into its west and north and left the
# southeast nearly empty, and detailed routing did not converge in those bands
# (run 13). The kit's usual density spreads the cells over the whole core.
# With one padded site beside every cell (setup) the cells take about 66% of the core
# in global placement, so the density rises by the same share, and the routability
# mode keeps about six points to grow cells where it finds crowding (at 0.60 without
# padding it had four).
set place_density 0.72
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $placement_pad_sites -pad_right $placement_pad_sites
write_db $build_dir/3_1_spread.odb

# Scan chains
# Four bands by height, each walked in rows of ten placement rows.
source $flow_root/flow/lib/scan_stitch.tcl
set scan_chain_count 4
set scan_row_height [expr {10 * $row_height * $units}]
set flops [lsort -integer -index 1 [lmap inst [scan_flops] {list $inst [lindex [flop_center $inst] 1]}]]
set flops [lmap item $flops {lindex $item 0}]
set band_size [expr {int(ceil([llength $flops] / double($scan_chain_count)))}]
set chain_rows {}
set order_handle [open $build_dir/scan_chains.order w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set members [safe_end [serpentine $band $scan_row_height]]
  set last_net [join_chain $members [port_net "scan_in\[$chain\]"]]
  drive_port "scan_out\[$chain\]" $last_net
  lappend chain_rows [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $members] [llength $members]]
  foreach inst $members {
    puts $order_handle "$chain [$inst getName]"
  }
}
close $order_handle
write_chain_file $build_dir/scan_chains.txt $chain_rows
puts "scan: [llength $flops] flops in $scan_chain_count chains"
