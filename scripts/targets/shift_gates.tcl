# Shift-mode timing of the partition's registers behind clock gates that the timer takes
# as stopped
#
# In shift mode the constraints hold test_mode and scan_en at 1. Under test_mode the
# receive lanes' clock gates see an enable (ENA) of 0, while their test enable (SE) is
# scan_en, 1, so the gates pass the clock. The timer still takes their gated clock as
# stopped, and sign-off then times the registers behind them in no shift path: its
# constrained check names chain 0's first register (u_rx/c0_data[16]_reg/SI). This script
# stands in for that item. At one corner it reads the partition's final netlist and
# extracted parasitics with the shift-mode constraints, finds every gate whose output
# the timer holds constant while its SE is 1, and collects the registers clocked through
# it. It then lifts the case analysis on test_mode alone, so that the timer propagates
# the scan clock through those gates, and reports the worst setup and hold slack at those
# registers' data and scan pins (their scan-enable pins are held by the constraints). It
# fails on a miss, on a pin that is still not timed, on a gate still held, and when no
# gate is held (then the item it stands in for has gone).
#
# TARGET_CORNER is SS, TT or FF; TARGET_WORK takes the run-time library copies.
# PORT_NETLIST, PORT_SPEF_DIR and TARGET_SDC default to what sign-off leaves under
# build/signoff; TARGET_SPEF=0 reads no parasitics (test cases only); TARGET_TOP names the
# netlist's top module (lanai_port); TARGET_MARGIN_PS asks for that much slack (0).

set check_name shift_gates
set ::env(BLOCK) lanai_port
source [file join [file dirname [info script]] .. .. flow lib settings.tcl]

proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

set corner [env_or TARGET_CORNER SS]
set netlist [env_or PORT_NETLIST $flow_root/build/signoff/lanai_port/layout/final.v]
set spef_dir [env_or PORT_SPEF_DIR $flow_root/build/signoff/lanai_port/parasitics]
set sdc [env_or TARGET_SDC $flow_root/constraints/lanai_port.sdc]
set top [env_or TARGET_TOP lanai_port]
set margin [env_or TARGET_MARGIN_PS 0]
set use_spef [expr {[env_or TARGET_SPEF 1] ne "0"}]

if {![dict exists {SS slow TT typical FF fast} $corner]} {
  fail "unknown corner $corner"
}
foreach path [list $netlist $sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {$use_spef && ![file exists $spef_dir/$corner.spef]} {
  fail "missing $spef_dir/$corner.spef"
}

if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
# The kit's clock gates give the falling arc a condition that also holds when SE is held
# at 1, and the timer then drops the gate's rising edge (the flat timing script reads the
# same run-time copies of the sequential libraries, without that condition).
set work_dir [file normalize [env_or TARGET_WORK $flow_root/build/targets/work]]
file mkdir $work_dir
foreach lib [corner_libs [dict get {SS slow TT typical FF fast} $corner] $vt_repair_tags] {
  if {[string match *_SEQ_* $lib]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      fail "no conditional clock gate arc in $lib"
    }
    set lib $work_dir/shift_gates_[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
read_verilog $netlist
if {![link_design $top]} {
  fail "link_design $top failed"
}
if {$use_spef} {
  read_spef $spef_dir/$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name] && [get_nets -quiet -of_objects [get_pins -quiet $name]] ni {{} NULL}} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated driven nets without parasitics in $spef_dir/$corner.spef"
  }
}

# Shift-mode constraints as sign-off reads them, with the tree taken as built
set ::SIGNOFF_MODE shift
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
cd $flow_root
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
if {[llength [get_ports -quiet test_mode]] != 1} {
  fail "no port test_mode"
}

proc sim_value {pin_name} {
  return [sta::pin_sim_logic_value [sta::find_pin $pin_name]]
}

# Gates whose output the timer holds constant while their test enable is 1
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  fail "no clock gate cell (ICG*) in $netlist"
}
set held {}
foreach gate $gates {
  set name [get_full_name $gate]
  if {[sim_value $name/GCLK] in {0 1} && [sim_value $name/SE] eq "1"} {
    lappend held $name
  }
}
puts "$corner: [llength $gates] clock gates, [llength $held] held constant with SE at 1: [lrange $held 0 3]"
if {[llength $held] == 0} {
  fail "no clock gate is held constant with its test enable at 1, so there is nothing to stand in for"
}

# Registers clocked through each held gate, across the tree's buffers and inverters
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc registers_behind {pin_name} {
  global register_clock_pins
  set found {}
  set queue [list $pin_name]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[dict exists $register_clock_pins [get_full_name $load]]} {
        lappend found [get_full_name $cell]
      } else {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend queue [get_full_name $output]
        }
      }
    }
  }
  return $found
}
set registers {}
foreach gate $held {
  lappend registers {*}[registers_behind $gate/GCLK]
}
set registers [lsort -unique $registers]
if {[llength $registers] == 0} {
  fail "no register behind the held gates"
}
set data_pins {}
foreach register $registers {
  foreach pin {D SI SE} {
    set found [get_pins -quiet $register/$pin]
    if {$found ne ""} {
      lappend data_pins $found
    }
  }
}

# Test mode free; the gates must then pass the clock
unset_case_analysis [get_ports test_mode]
foreach gate $held {
  if {[sim_value $gate/GCLK] in {0 1}} {
    fail "$gate/GCLK is still constant with test_mode free"
  }
}

# Pins that the constraints hold constant (SE, from scan_en) have no path to time
set timed_pins {}
set constant_pins 0
foreach pin $data_pins {
  if {[sim_value [get_full_name $pin]] in {0 1}} {
    incr constant_pins
  } else {
    lappend timed_pins $pin
  }
}
set data_pins $timed_pins
puts "$corner: [llength $data_pins] data and scan pins to time, $constant_pins held constant by the constraints"
if {[llength $data_pins] == 0} {
  fail "every pin behind the held gates is constant"
}

set failed 0
foreach {kind min_max} {setup max hold min} {
  set worst ""
  set worst_slack ""
  set untimed 0
  foreach pin $data_pins {
    set paths [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      incr untimed
      continue
    }
    # A path end lives only until the next search, so its figures are kept now.
    set end [lindex $paths 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst [list [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} {
    fail "no $kind path to the [llength $data_pins] pins behind the held gates"
  }
  set verdict [expr {$worst_slack >= $margin && $untimed == 0 ? "PASS" : "FAIL"}]
  incr failed [expr {$verdict eq "FAIL"}]
  puts [format "%s %s shift %s: %d registers behind %d held gates, worst slack %.1f ps (at least %s), from %s to %s; %d of %d pins not timed" \
    $verdict $kind $corner [llength $registers] [llength $held] $worst_slack $margin \
    {*}$worst $untimed [llength $data_pins]]
}
exit [expr {$failed > 0}]
