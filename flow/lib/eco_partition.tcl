# Partition ECO steps on the routed, extracted database
# remove_excess_hold_buffers takes out hold buffers where setup misses and hold has room
# to spare, and place_port_buffers_at_logic moves the port buffers of buffer_bare_ports
# (flow/lib/partition_repair.tcl) from their pins to the logic that they serve. Both run
# in the ECO before its timing repair, which then repairs hold again where it is short.

# Hold buffers on paths that miss setup
# The clock stage repairs hold on placement estimates, with the port budgets referred to
# the register that those estimates put nearest the mean clock arrival. On run 34 that
# register lay 22.7 ps early on the routed wires, and the stage put six BUFx2 ahead of
# u_tx/in_data[107]_reg (global route added a seventh), where sign-off read +99.8 ps of
# hold at FF and -116.8 ps of setup at SS. A hold buffer (named hold*) through which setup
# slack is under setup_margin is removed while the hold slack through it, read again after
# each removal, exceeds hold_margin by at least allowance_ps, a BUFx2's delay at the fast
# corner with its wire and some room. The nets that join are routed again.
proc remove_excess_hold_buffers {setup_margin hold_margin {allowance_ps 15}} {
  set block_db [ord::get_db_block]
  set candidates {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![string match {hold[0-9]*} $name] || ![is_buffer $inst]} continue
    set slack [get_property [get_pins $name/Y] slack_max]
    # A buffer on no timed path has no numeric slack and stays.
    if {![string is double -strict $slack] || $slack >= $setup_margin} continue
    lappend candidates [list $name $slack]
  }
  puts "hold buffers: [llength $candidates] on paths with setup under $setup_margin ps"
  set removed 0
  set kept_hold 0
  set joined {}
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$block_db findInst $name]
    if {$inst eq "NULL"} continue
    set setup [get_property [get_pins $name/Y] slack_max]
    set hold [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      fail "hold buffers: no slack through $name/Y (setup '$setup', hold '$hold')"
    }
    if {$setup >= $setup_margin} continue
    if {$hold < $hold_margin + $allowance_ps} {
      incr kept_hold
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    remove_buffers [get_cells $name]
    if {[$block_db findInst $name] ne "NULL"} {
      puts "hold buffers: $name was not removed"
      continue
    }
    lappend joined {*}$nets
    incr removed
  }
  # A net that a later removal joined to another is gone; the one that stays is listed.
  foreach net_name [lsort -unique $joined] {
    if {[$block_db findNet $net_name] ne "NULL"} {
      lappend ::eco_extra_nets $net_name
    }
  }
  puts "hold buffers: $removed removed, $kept_hold kept for hold"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Port buffers at the logic
# Run 35 put 591 BUFx4 beside the north and south pin rows, where the pins already take
# about half of the vertical tracks, and its detailed route went from 44,263 violations
# after the first pass to 5,925 after the seventh, against run 34's 1,289 after the fifth
# without them. Each buffer named PREFIX_buffer_N moves to the mean location of the other
# pins on its logic side: the loads of an input port, the driver of an output port. The
# port's own net then runs from its pin to the buffer, as the port's wire ran to the
# logic before; legal placement puts the buffer beside that location.
proc place_port_buffers_at_logic {prefix} {
  set block_db [ord::get_db_block]
  set moved 0
  foreach inst [$block_db getInsts] {
    if {![string match "${prefix}_buffer_*" [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "port buffers: [$inst getName] is not connected"
    }
    # The side without the port is the logic's.
    set logic [expr {[llength [$input getBTerms]] > 0 ? $output : $input}]
    set xs {}
    set ys {}
    foreach iterm [$logic getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      fail "port buffers: [$inst getName] meets no logic on [$logic getName]"
    }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "port buffers: $moved moved to their logic ($prefix)"
}
