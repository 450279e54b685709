# Clock latency of one level at one corner and in one mode, for the clock plan
# Each corner is a session of its own, because with several corners loaded a clock
# divided by the top's generator takes the slow corner's latency up to its gate at the
# fast corner too.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set stage [env_or HANDOFF_STAGE 6_final]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set data_dir [file normalize $::env(CLOCK_PLAN_DATA)]
if {$corner ni {slow typical fast}} {
  fail "clock plan: unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "clock plan: unknown mode $mode"
}
if {[regexp {^[123]_} $stage]} {
  fail "clock plan: $stage is before the clock tree, so it has no clock latency"
}
set spef_path $handoff_dir/$design.spef
if {![file exists $spef_path]} {
  fail "clock plan: no parasitics $spef_path"
}

# Views
# The kit's clock gates give the falling arc a condition that also holds when ENA is
# tied high, and the timer then drops the gate's rising edge. The generator's core gate
# is tied so, and in shift mode, which names no clock behind it, the partitions and the
# top's core registers would lose their clock. We read run-time copies of the
# sequential libraries without that condition, as the flat clock check does.
set library_dir $data_dir/libraries_$corner
file mkdir $library_dir
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner $vt_repair_tags] [macro_libs $corner]] {
  if {[string match *_SEQ_* $lib]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      fail "clock plan: no conditional clock gate arc in $lib"
    }
    set lib $library_dir/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}

load_stage $stage
set database [env_or BUILD_DIR $build_dir]/$stage.odb
read_spef $spef_path

# Constraints
# The flow's variant leaves the test controls free, so that the scan clock passes the
# clock gates in shift mode. The clock pins are taken without input drivers, as in the
# hand-off's timing models, so that latency counts from an ideal edge at the pin.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    fail "clock plan: clock [get_name $clock] is ideal"
  }
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# One corner is loaded, so each arrival has one value.
proc only_corner {corners where} {
  if {[dict size $corners] != 1} {
    fail "clock plan: [dict size $corners] corners of arrivals at $where, not one"
  }
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

set rows {}
proc add_row {kind domain times} {
  if {[llength $times] == 0} {
    fail "clock plan: no $kind sink of $domain in $::mode mode"
  }
  foreach time $times {
    if {$time <= 0} {
      fail "clock plan: $kind of $domain reached at [format %.1f $time] ps"
    }
  }
  set times [lsort -real $times]
  lappend ::rows [format "row %s %s %d %.1f %.1f %.1f" $kind $domain [llength $times] \
    [lindex $times 0] [median $times] [lindex $times end]]
}

# Domain of each clock
# The top's core registers are clocked ahead of the generator's core gate (core) or
# behind it (core_gated).
set domains {core core core_gated core half half quarter quarter ring ring scan scan}
set level_domains {}
foreach clock [all_clocks] {
  if {![dict exists $domains [get_name $clock]]} {
    fail "clock plan: clock [get_name $clock] has no domain"
  }
  lappend level_domains [dict get $domains [get_name $clock]]
}
set level_domains [lsort -unique $level_domains]

# Registers
# A register's latency is midway between the early and late arrival of its active
# edge, as the constraints' port budgets and the partition's latency views take it.
# Clock gates and macros are no sinks here.
set macro_cells [::clock_arrival::macros]
set register_times {}
dict for {clock pins} [::clock_arrival::latencies $macro_cells] {
  dict for {pin corners} $pins {
    dict lappend register_times [dict get $domains $clock] [only_corner $corners [get_full_name $pin]]
  }
}
foreach domain $level_domains {
  add_row registers $domain [expr {[dict exists $register_times $domain] ? [dict get $register_times $domain] : {}}]
}

# Clock pins of macros, by the domain that the pin's name gives
proc pin_arrival {cell port domain} {
  set name [get_full_name $cell]/$port
  set pin [$cell find_pin $port]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "clock plan: no pin $name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set times {}
  dict for {clock corners} $found {
    if {[dict get $::domains $clock] eq $domain} {
      lappend times [only_corner $corners $name]
    }
  }
  if {[llength $times] != 1} {
    fail "clock plan: [llength $times] arrivals of $domain at $name"
  }
  return [lindex $times 0]
}

set partitions [get_cells -quiet -filter "ref_name == lanai_port" *]
if {$design eq "lanai_slr" && [llength $partitions] == 0} {
  fail "clock plan: no lanai_port instance in $design"
}
if {[llength $partitions]} {
  # The partition's registers' mean latency behind each clock pin, as its abstract
  # stage (or its own hand-off) wrote it at this corner.
  set latency_path $partition_dir/lanai_port_$corner.latency
  if {![file exists $latency_path]} {
    fail "clock plan: no $latency_path, the partition's clock latency at the $corner corner"
  }
  set handle [open $latency_path]
  set inside {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]] || [lindex $line 1] <= 0} {
      fail "clock plan: $latency_path: unreadable line '$line'"
    }
    dict set inside {*}$line
  }
  close $handle
  lappend rows "latency_file [env_or PARTITION_DIR $partition_dir]/lanai_port_$corner.latency"

  set pin_domains {clk_core core clk_half half clk_quarter quarter}
  foreach {port domain} $pin_domains {
    if {![dict exists $inside $port]} {
      fail "clock plan: $latency_path has no latency for $port"
    }
    lappend rows [format "partition_latency %s %.1f" $port [dict get $inside $port]]
  }
  set pin_times {}
  set partition_times {}
  foreach cell $partitions {
    foreach {port domain} $pin_domains {
      if {$mode eq "shift"} {
        set domain scan
      }
      set time [pin_arrival $cell $port $domain]
      dict lappend pin_times $domain $time
      dict lappend partition_times $domain [expr {$time + [dict get $inside $port]}]
    }
  }
  dict for {domain times} $pin_times {
    add_row partition_pins $domain $times
    add_row partition_registers $domain [dict get $partition_times $domain]
  }
}

set rams [get_cells -quiet -filter "ref_name == $sram_cell" *]
if {$design eq "lanai_slr" && [llength $rams] == 0} {
  fail "clock plan: no $sram_cell instance in $design"
}
if {[llength $rams]} {
  set domain [expr {$mode eq "shift" ? "scan" : "half"}]
  add_row sram_pins $domain [lmap cell $rams {pin_arrival $cell clk $domain}]
}

# The partition's own latency view for the level above, as the abstract stage writes it
if {$design eq "lanai_port" && $mode eq "func"} {
  source [file join $flow_root flow lib clock_latency.tcl]
  write_clock_latency $handoff_dir/${design}_$corner.latency
}

set path $data_dir/${mode}_$corner.txt
set handle [open $path w]
puts $handle "design $design"
puts $handle "database $database"
puts $handle "stage $stage"
puts $handle "corner $corner"
puts $handle "mode $mode"
puts $handle [join $rows "\n"]
close $handle
puts "handoff: clock plan $mode $corner: [llength [lsearch -all $rows {row *}]] rows in $path"
