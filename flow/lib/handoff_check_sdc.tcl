# Hand-off constraints of one mode, read by OpenSTA on the hand-off netlist
# Any warning while the SDC is read (an unmatched name, for one) fails the check.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/$block/setup.tcl
suppress_msg 1212

set mode $::env(HANDOFF_MODE)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set sdc $handoff_dir/${design}_$mode.sdc
set failures 0

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "HANDOFF-FAIL: $message"
    incr ::failures
  } else {
    puts "handoff-check ok: $message"
  }
}

# OpenSTA alone has no common.tcl, so the slow corner's macro views are taken here
# as its macro_libs gives them.
set macros {}
if {[info exists macro_libs]} {
  set macros $macro_libs
}
if {[info exists macro_corner_libs] && [dict exists $macro_corner_libs slow]} {
  lappend macros {*}[dict get $macro_corner_libs slow]
}
foreach lib [concat [corner_libs slow $vt_repair_tags] $macros] {
  read_liberty $lib
}
read_verilog $handoff_dir/$design.v
link_design $design

# Text
set handle [open $sdc]
set text [read $handle]
close $handle
check {![regexp {(?n)^\s*source\M|/opt/signoff} $text]} "$mode SDC sources no other file"
set test_mode_value [dict get {func 0 shift 1} $mode]
check {[regexp "(?n)^set_case_analysis $test_mode_value \\\[get_ports \\{test_mode\\}\\\]" $text]} \
  "$mode SDC holds test_mode at $test_mode_value"

# Read on the netlist
sta::redirect_string_begin
set status [catch {read_sdc $sdc} result]
set output [sta::redirect_string_end]
puts -nonewline $output
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $output]
check {$status == 0} "$mode SDC reads[expr {$status ? ": $result" : " without an error"}]"
check {[llength $warnings] == 0} "$mode SDC reads with [llength $warnings] warnings[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"
check {[llength [all_clocks]] > 0} "$mode SDC defines [llength [all_clocks]] clocks"

puts "handoff-check: $failures failed"
exit [expr {$failures > 0}]
