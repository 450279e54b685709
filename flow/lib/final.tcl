# Final stage: the routed database and its views for GDS and sign-off

source [file join [file dirname [info script]] common.tcl]

read_views
load_stage [env_or FINAL_FROM 5_3_eco]
set ::clock_tree_built 1
read_constraints

# Every signal net with a driver and a load carries detailed wiring
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets without wiring, first: [lrange $unrouted 0 4]"
}
check_layout

# A port's net carries the port's name
# The Verilog writer takes the net named like a port as that port's wire. The partition's
# port buffers (buffer_bare_ports) move each port to a new net and leave its old net, still
# named like the port, on the logic side, and run 37's netlist drove 591 such nets from both
# the port and its buffer. Each such pair of nets swaps names; no wire moves.
set block_db [ord::get_db_block]
set renamed 0
foreach term [$block_db getBTerms] {
  set port_net [$term getNet]
  set name [$term getName]
  # A net that joins two ports keeps its name.
  if {$port_net eq "NULL" || [$port_net getName] eq $name || [llength [$port_net getBTerms]] > 1} {
    continue
  }
  set logic_net [$block_db findNet $name]
  set port_net_name [$port_net getName]
  if {$logic_net ne "NULL"} {
    $logic_net rename "${port_net_name}_swap"
  }
  $port_net rename $name
  if {$logic_net ne "NULL"} {
    $logic_net rename $port_net_name
  }
  incr renamed
}
puts "final: $renamed port nets renamed after their ports"
foreach term [$block_db getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1 && [$net getName] ne [$term getName]} {
    fail "port [$term getName] is on net [$net getName]"
  }
}

write_def $build_dir/6_final.def
write_stage 6_final
report_design_area
