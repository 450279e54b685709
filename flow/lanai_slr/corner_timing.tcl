# Timing of one top stage at one corner and in one mode, in a session of its own
# With both corners in one session, the generated clocks take their source latency
# from the other corner, so the stages' own reports mix slow and fast arrivals.

source [file join [file dirname [info script]] .. lib common.tcl]

set stage [env_or REPORT_STAGE 4_cts]
set corner [env_or REPORT_CORNER slow]
set mode [env_or SIGNOFF_MODE func]
set name $stage.$mode.$corner

read_views $corner
load_stage $stage

# Parasitics first, so that the port budgets take their reference pins from wired clocks
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "5_1_grt"} {
  # The stage's guides can't be used here: after read_guides, estimate_parasitics
  # -global_routing warns (GRT-0008) and leaves long clock nets with no wire delay
  # to some of their loads. We route again with the stage's settings instead.
  source $flow_root/flow/$block/route.tcl
  pin_access
  global_route -congestion_iterations $congestion_iterations {*}$global_route_args
  estimate_parasitics -global_routing
} elseif {[string match 5_route* $stage] || $stage in {5_3_eco 6_final}} {
  # Routed stages: extracted parasitics
  set spef_path $build_dir/$stage.$mode.$corner.spef
  extract_spef $spef_path
  read_spef $spef_path
} else {
  estimate_parasitics -placement
}

# The flow's variant of the constraints, with the test controls free: OpenSTA passes
# no clock edge through a gate whose test enable is held at 1, so with the controls
# held the shift mode would leave every gated register untimed.
set ::clock_tree_built 1
set ::TEST_CONTROLS_FREE 1
set ::SIGNOFF_MODE $mode
strict read_sdc $sdc_file

group_path -name reg2reg -from [all_registers] -to [all_registers]
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]

set path $build_dir/$name.timing.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $path
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $path
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $path
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $path

# Slack by group and the number of failing endpoints
set handle [open $build_dir/$name.summary.rpt w]
puts $handle "wns_ps [slack_ps max]"
puts $handle "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $handle "hold_wns_ps [slack_ps min]"
puts $handle "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
foreach group {reg2reg in2reg reg2out in2out} {
  foreach {side key} {max wns min hold} {
    set worst [lindex [find_timing_paths -path_group $group -path_delay $side -group_path_count 1] 0]
    if {$worst ne ""} {
      puts $handle "${group}_${key}_ps [format %.1f [sta::time_sta_ui [$worst slack]]]"
    }
  }
}
foreach side {max min} {
  set count 0
  foreach endpoint_path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001] {
    incr count
  }
  puts $handle "failing_endpoints_$side $count"
}

# Clock latency: the top's own registers, the partitions' clock pins and their registers,
# the last from the partition's timing model (midway between its shortest and longest
# clock tree path).
proc tree_path {pin corner} {
  set handle [open $::partition_dir/lanai_port_$corner.lib]
  set model [read $handle]
  close $handle
  set values {}
  foreach type {min max} {
    set pattern [format {pin\("%s"\).*?timing_type : %s_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)} $pin $type]
    if {![regexp $pattern $model -> value]} {
      fail "no $type clock tree path for $pin in the partition's $corner timing model"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc rising_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner time} $corners {
      lappend times [expr {$time * 1e12}]
    }
  }
  return $times
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "- - -"
  }
  set values [lsort -real $values]
  return [format "%.1f %.1f %.1f" [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

sta::worst_slack_cmd max
if {$mode eq "func"} {
  set domains {core_gated clk_core half clk_half quarter clk_quarter}
} else {
  set domains {scan clk_core}
}
foreach {clock pin} $domains {
  set register_times {}
  foreach register_pin [sta::all_registers -clock_pins] {
    if {[[[$register_pin instance] cell] name] eq "lanai_port"} {
      continue
    }
    set vertex [lindex [$register_pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $found $clock]} {
      dict for {arrival_corner time} [dict get $found $clock] {
        lappend register_times [expr {$time * 1e12}]
      }
    }
  }
  set pin_times {}
  for {set port 0} {$port < 8} {incr port} {
    lappend pin_times {*}[rising_arrival "g_port\[$port\].u_port/$pin"]
  }
  set inside [tree_path $pin $corner]
  puts $handle "latency_${clock}_top_registers_min_median_max [spread $register_times] ([llength $register_times])"
  puts $handle "latency_${clock}_partition_pins_min_median_max [spread $pin_times]"
  if {[llength $pin_times] > 0} {
    puts $handle "latency_${clock}_partition_registers_median [format %.1f [expr {[lindex [spread $pin_times] 1] + $inside}]]"
  }
}
close $handle
puts [exec cat $build_dir/$name.summary.rpt]
