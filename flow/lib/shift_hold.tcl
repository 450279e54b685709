# Shift mode hold repair, shared by the levels whose ECO or clock stage calls it
# The level's repair.tcl gives the margin, utilization and buffer share.

# Sign-off times both levels in shift mode, where one scan clock reaches every register and
# the port budgets refer to its mean arrival. Paths that the functional constraints time
# on other clocks, or leave out, are repaired here for hold, with the shift constraints
# read in a session of their own and setup left to the functional mode. The edits come
# back as new nets, cells and pin connections.
# corners names the views the session loads and mode the constraints' mode. With several
# corners in one session, a clock divided by the top's generator gets the slow corner's
# latency up to its gates at the fast corner too, so that a level's ECO may repair hold
# one corner at a time, in the functional mode as well (eco_hold_corners in flow/lib/eco.tcl).
proc repair_shift_hold {margin {spef ""} {corners {slow fast}} {mode shift}} {
  global build_dir flow_root threads block
  set db $build_dir/shift_hold.odb
  set edits $build_dir/shift_hold.edits
  set log $build_dir/shift_hold.log
  set script $build_dir/shift_hold.tcl
  file delete -force $edits
  write_db $db
  set handle [open $script w]
  puts $handle "source $flow_root/flow/lib/common.tcl"
  puts $handle "source $flow_root/flow/$block/repair.tcl"
  puts $handle "source $flow_root/flow/lib/shift_hold.tcl"
  puts $handle "shift_hold_session"
  close $handle
  if {[catch {exec env SHIFT_HOLD_DB=$db SHIFT_HOLD_EDITS=$edits SHIFT_HOLD_SPEF=$spef SHIFT_HOLD_MARGIN=$margin \
        SHIFT_HOLD_CORNERS=$corners SHIFT_HOLD_MODE=$mode \
        openroad -no_init -exit -threads $threads $script >& $log} result]} {
    fail "$mode mode hold repair failed ($result), see $log"
  }
  if {![file exists $edits]} {
    fail "shift mode hold repair wrote no edits, see $log"
  }

  set block_db [ord::get_db_block]
  set handle [open $edits]
  set count 0
  while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
      net {
        set net [odb::dbNet_create $block_db [lindex $line 1]]
        $net setSigType [lindex $line 2]
      }
      inst {
        lassign $line kind name master x y
        set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
      }
      master {
        [$block_db findInst [lindex $line 1]] swapMaster [[ord::get_db] findMaster [lindex $line 2]]
      }
      pin {
        lassign $line kind name pin net_name
        set iterm [[$block_db findInst $name] findITerm $pin]
        $iterm disconnect
        if {$net_name ne ""} {
          $iterm connect [$block_db findNet $net_name]
        }
      }
      port {
        set term [$block_db findBTerm [lindex $line 1]]
        $term disconnect
        $term connect [$block_db findNet [lindex $line 2]]
      }
      default {
        fail "unknown line in $edits: $line"
      }
    }
  }
  close $handle
  file delete -force $db
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(shift hold:|worst slack)} $line]} {
      puts "$mode mode hold: $line"
    }
  }
  close $handle
  return $count
}

# The other side of repair_shift_hold, run in a session of its own
proc shift_hold_session {} {
  global flow_root block platform_dir clock_wire_layer signal_layers clock_layers
  global hold_margin repair_utilization hold_buffer_percent
  set corners [env_or SHIFT_HOLD_CORNERS {slow fast}]
  read_views $corners
  read_db $::env(SHIFT_HOLD_DB)

  # Parasitics first, so that the port budgets take their reference pins from wired clocks
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set spef [env_or SHIFT_HOLD_SPEF ""]
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    if {[llength $corners] > 1} {
      foreach corner $corners {
        read_spef -corner $corner $spef
      }
    } else {
      read_spef $spef
    }
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE [env_or SHIFT_HOLD_MODE shift]
  read_constraints
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
  report_worst_slack -min -digits 1

  # Endpoints under the margin, by cell and pin
  set margin [env_or SHIFT_HOLD_MARGIN $hold_margin]
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      set key port
    } else {
      regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} pin_name
      set key "[get_property [$pin instance] ref_name]/$pin_name"
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count worst
      dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set classes $key [list 1 $slack]
    }
  }
  foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $classes] {
    puts [format "shift hold: %5d endpoints under the margin at %s, worst %.1f ps" [lindex $value 0] $key [lindex $value 1]]
  }

  # Netlist before
  set block_db [ord::get_db_block]
  set before_insts [dict create]
  foreach inst [$block_db getInsts] {
    set terms {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend terms [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] $terms]
  }
  set before_nets [dict create]
  foreach net [$block_db getNets] {
    dict set before_nets [$net getName] 1
  }
  set before_ports [dict create]
  foreach term [$block_db getBTerms] {
    dict set before_ports [$term getName] [[$term getNet] getName]
  }

  repair_timing -hold -hold_margin [env_or SHIFT_HOLD_MARGIN $hold_margin] \
    -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent
  report_worst_slack -min -digits 1

  # Edits: new nets, new and resized cells, and every pin whose net changed
  set handle [open $::env(SHIFT_HOLD_EDITS) w]
  set after_insts [dict create]
  foreach net [$block_db getNets] {
    if {![dict exists $before_nets [$net getName]]} {
      puts $handle [list net [$net getName] [$net getSigType]]
    }
  }
  set added 0
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after_insts $name 1
    if {![dict exists $before_insts $name]} {
      puts $handle [list inst $name $master {*}[$inst getLocation]]
      incr added
      set old_terms {}
    } else {
      lassign [dict get $before_insts $name] old_master old_terms
      if {$old_master ne $master} {
        puts $handle [list master $name $master]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $old_terms $pin] || [dict get $old_terms $pin] ne $net_name} {
        puts $handle [list pin $name $pin $net_name]
      }
    }
  }
  foreach term [$block_db getBTerms] {
    if {[dict get $before_ports [$term getName]] ne [[$term getNet] getName]} {
      puts $handle [list port [$term getName] [[$term getNet] getName]]
    }
  }
  close $handle
  dict for {name value} $before_insts {
    if {![dict exists $after_insts $name]} {
      fail "shift hold repair removed $name, which the edits can't carry"
    }
  }
  puts "shift hold: $added buffers"
}
