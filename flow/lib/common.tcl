# Session setup shared by the OpenROAD stages

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/$block/setup.tcl
file mkdir $build_dir
set_thread_count $threads
suppress_message STA 1212
suppress_message PPL 70

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Run a command and fail on any warning that it prints
proc strict {args} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $args} result]
  set output [utl::teeStringEnd]
  if {$status} {
    fail "$args: $result"
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $output]
  if {[llength $warnings] > 0} {
    fail "[lindex $args 0] gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $result
}

# Views
proc read_views {{corners slow}} {
  global tech_lef cell_lefs vt_repair_tags
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner $vt_repair_tags] [macro_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs $corners $vt_repair_tags] [macro_libs $corners]] {
      read_liberty $lib
    }
  }
}

proc macro_lefs {} {
  if {[info exists ::macro_lefs]} {
    return $::macro_lefs
  }
  return {}
}

# Macro views: macro_libs serve every corner, macro_corner_libs (a dict by corner)
# add the views of one corner.
proc macro_libs {corner} {
  set libs {}
  if {[info exists ::macro_libs]} {
    set libs $::macro_libs
  }
  if {[info exists ::macro_corner_libs] && [dict exists $::macro_corner_libs $corner]} {
    lappend libs {*}[dict get $::macro_corner_libs $corner]
  }
  return $libs
}

proc load_stage {name} {
  global build_dir
  set path $build_dir/$name.odb
  if {![file exists $path]} {
    fail "missing $path"
  }
  read_db $path
  # A level may keep free sites beside every cell in legal placement. The padding lives
  # in the placer's session, not in the database, so every stage that loads one sets it.
  if {[info exists ::placement_pad_sites]} {
    set_placement_padding -global -left $::placement_pad_sites -right $::placement_pad_sites
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_verilog $build_dir/$name.v
}

# Constraints and parasitic estimates
# Clock wires are estimated on M5, because the platform's average of 51 ohm/um is
# far above M5's 19 and overstates insertion delay.
proc read_constraints {} {
  global sdc_file platform_dir clock_wire_layer signal_layers clock_layers
  if {![file exists $sdc_file]} {
    fail "constraints $sdc_file not found"
  }
  # The flow's variant leaves scan_en and test_mode free, so gated and shift paths are timed.
  set ::TEST_CONTROLS_FREE 1
  strict read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  if {[[ord::get_db_block] getTrackGrids] ne {}} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
  # The flow swaps in the scan flops itself, and repair may size them.
  unset_dont_use [get_lib_cells */SDFH*]
}

# Extraction of the routed wires into a SPEF file
# The technology LEF gives the cuts no resistance, so the platform's via resistances
# (set_layer_rc -via in setRC.tcl, in kilohm) are set on the cut layers first, as
# sign-off's extraction does. extract_parasitics alone leaves the timer without the
# result: a session that times the wires reads the file back (read_spef). Without
# that, the partition's timing models of run 29 were written with no wire parasitics,
# and stated its core registers' mean clock latency as 93.9 ps at the fast corner,
# against 182.2 ps on sign-off's parasitics.
proc set_cut_resistances {} {
  global platform_dir
  set handle [open $platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set tech [ord::get_db_tech]
  set count 0
  foreach {line via kilohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      fail "setRC.tcl names cut layer $via, which the technology does not have"
    }
    $layer setResistance [expr {$kilohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    fail "no via resistance in $platform_dir/setRC.tcl"
  }
}

proc extract_spef {path} {
  global platform_dir
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $path
}

# Multiple clocks are reported, not judged: the check sees both inputs of the top's
# ring clock mux even with test_mode held by case analysis, while timing sees one.
# An unconstrained endpoint fails unless the level's setup names it in
# unconstrained_allowed, a list of pattern and reason pairs.
proc check_constraints {} {
  strict check_setup -no_clock -loops -generated_clocks -no_input_delay -no_output_delay
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set output [utl::teeStringEnd]
  set allowed {}
  if {[info exists ::unconstrained_allowed]} {
    set allowed $::unconstrained_allowed
  }
  set endpoints [lmap line [split $output "\n"] {
    expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}
  }]
  set missed {}
  set excused [dict create]
  foreach endpoint $endpoints {
    set reason {}
    foreach {pattern why} $allowed {
      if {[string match $pattern $endpoint]} {
        set reason $why
        break
      }
    }
    if {$reason eq {}} {
      lappend missed $endpoint
    } else {
      dict incr excused $reason
    }
  }
  dict for {reason count} $excused {
    puts "check_constraints: $count unconstrained endpoints allowed: $reason"
  }
  if {[llength $missed] > 0} {
    fail "[llength $missed] unconstrained endpoints, first: [lrange $missed 0 4]"
  }
  check_setup -multiple_clock
}

# Legality and supplies
proc check_layout {} {
  strict check_placement -verbose
  global_connect
  foreach net {VDD VSS} {
    strict check_power_grid -net $net
  }
}

# Reports
proc slack_ps {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

proc report_stage_timing {name} {
  global build_dir

  # Path groups by kind of start and end, beside the clock groups
  group_path -name reg2reg -from [all_registers] -to [all_registers]
  group_path -name in2reg -from [all_inputs] -to [all_registers]
  group_path -name reg2out -from [all_registers] -to [all_outputs]
  group_path -name in2out -from [all_inputs] -to [all_outputs]

  set path $build_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $path
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $path

  set handle [open $build_dir/$name.summary.rpt w]
  puts $handle "wns_ps [slack_ps max]"
  puts $handle "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $handle "hold_wns_ps [slack_ps min]"
  foreach group {reg2reg in2reg reg2out in2out} {
    set worst [lindex [find_timing_paths -path_group $group -path_delay max -group_path_count 1] 0]
    if {$worst ne ""} {
      puts $handle "${group}_wns_ps [format %.1f [sta::time_sta_ui [$worst slack]]]"
    }
  }
  close $handle
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Port queries
# Bits of a port bus in index order, or the scalar port itself. With first and
# last the bits run from first to last, either way.
proc bus {name {first {}} {last {}}} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set indices {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {[scan $term_name "$name\[%d\]" index] == 1 && $term_name eq "$name\[$index\]"} {
      lappend indices $index
    }
  }
  if {[llength $indices] == 0} {
    fail "no port $name"
  }
  set indices [lsort -integer $indices]
  if {$first eq ""} {
    set first [lindex $indices 0]
    set last [lindex $indices end]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    if {[lsearch -exact -integer $indices $i] < 0} {
      fail "no port $name\[$i\]"
    }
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Every port whose name begins with prefix, bus by bus in name order
proc ports_with_prefix {prefix} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string first $prefix $name] == 0} {
      regsub {\[[0-9]+\]$} $name {} base
      dict set names $base 1
    }
  }
  set bits {}
  foreach base [lsort [dict keys $names]] {
    lappend bits {*}[bus $base]
  }
  return $bits
}

# Pins on one edge
# The pins are spread evenly between from and to (um along the edge), each on a
# track of one of the layers. The layers take pins in proportion to their free
# tracks, so that every layer is used alike. Tracks inside a blocked span of a
# layer ({layer from to} in keep_clear) are skipped.
proc place_pin_row {names edge from to layers {keep_clear {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set free {}
    foreach track $tracks {
      set position [expr {double($track) / $units}]
      if {$position < $from || $position >= $to} {
        continue
      }
      set blocked 0
      foreach span $keep_clear {
        lassign $span clear_layer clear_from clear_to
        if {$clear_layer eq $layer_name && $position >= $clear_from && $position <= $clear_to} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend free $position
      }
    }
    dict set free_tracks $layer_name $free
    dict set taken $layer_name {}
  }

  # Layer of each pin, by the share of free tracks still unused
  foreach name $names {
    set best {}
    foreach layer_name $layers {
      set load [expr {([llength [dict get $taken $layer_name]] + 1.0) / max(1, [llength [dict get $free_tracks $layer_name]])}]
      if {$best eq {} || $load < $best_load} {
        set best $layer_name
        set best_load $load
      }
    }
    dict lappend taken $best $name
  }

  foreach layer_name $layers {
    set free [dict get $free_tracks $layer_name]
    set on_layer [dict get $taken $layer_name]
    set count [llength $on_layer]
    if {$count > [llength $free]} {
      fail "[llength $free] tracks on $layer_name between $from and $to for $count pins"
    }
    for {set rank 0} {$rank < $count} {incr rank} {
      set index [expr {$count > 1 ? round(($rank + 0.5) * [llength $free] / $count - 0.5) : [llength $free] / 2}]
      set position [lindex $free $index]
      switch $edge {
        north {set location [list $position [expr {[$die yMax] / double($units)}]]}
        south {set location [list $position [expr {[$die yMin] / double($units)}]]}
        west {set location [list [expr {[$die xMin] / double($units)}] $position]}
        east {set location [list [expr {[$die xMax] / double($units)}] $position]}
      }
      place_pin -pin_name [lindex $on_layer $rank] -layer $layer_name -location $location \
        -force_to_die_boundary -placed_status
    }
  }
}

# Groups of pins in order along one edge, each group in its own share of the span
proc place_pin_groups {groups edge from to layers {keep_clear {}}} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $from
  foreach group $groups {
    set end [expr {$start + ($to - $from) * [llength $group] / double($total)}]
    place_pin_row $group $edge $start $end $layers $keep_clear
    set start $end
  }
}

# Shapes for the layout picture: die, macros, cells by unit and pins
proc write_shapes {path} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $path w]
  set die [$block getDieArea]
  puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set coordinates [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $handle "macro [$master getName] $coordinates"
    } elseif {![string match TAPCELL* [$master getName]]} {
      set name [$inst getName]
      set unit top
      if {[regexp {^([^./]+)[./]} $name -> prefix]} {
        set unit $prefix
      }
      puts $handle "cell $unit $coordinates"
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $handle [format "pin %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
  }
  close $handle
}
