# Hand-off netlist, timing models and SPEF of one level, checked in OpenSTA
# A failed check prints a line beginning HANDOFF-FAIL and fails the session at its end.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/$block/setup.tcl
suppress_msg 1212

set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set failures 0

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "HANDOFF-FAIL: $message"
    incr ::failures
  } else {
    puts "handoff-check ok: $message"
  }
}

proc first {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ", first: [lrange $names 0 4]"
}

proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    puts "HANDOFF-FAIL: $args: $result"
    incr ::failures
  }
  return $output
}

# Netlist
# Only physical cells (taps, fillers, decaps) may lack a timing view.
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
set netlist $handoff_dir/$design.v
set output [captured read_verilog $netlist]
append output [captured link_design $design]
set black_boxes [regexp -all -inline -line {module (\S+) not found} $output]
set unknown [lsort -unique [lmap {match cell} $black_boxes {
  expr {[regexp {^(TAPCELL|FILLER|DECAP)} $cell] ? [continue] : $cell}
}]]
check {[llength $unknown] == 0} "netlist: [llength $unknown] kinds of cell without a timing view besides taps, fillers and decaps[first $unknown]"

set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
check {[dict size $ports] > 0} "netlist $design has [dict size $ports] ports"

# Timing models
# write_timing_model writes the supply ports as plain inputs without arcs, so they
# are left out of the comparison.
set supplies {VDD VSS}
foreach corner {slow typical fast} {
  set path $handoff_dir/${design}_$corner.lib
  set output [captured read_liberty $path]
  check {![regexp {Warning|Error} $output]} "$corner model parses without a warning"
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    check 0 "$corner model: [llength $cell] cells $design in library ${design}_$corner"
    continue
  }
  set pins [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } elseif {[$port name] ni $supplies} {
      dict set pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  set differ {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $pins]]] {
    if {![dict exists $pins $name] || ![dict exists $ports $name]
        || [dict get $pins $name] ne [dict get $ports $name]} {
      lappend differ $name
    }
  }
  check {[llength $differ] == 0} "$corner model: [llength $differ] of [dict size $pins] pins differ from the netlist ports[first $differ]"
}

# Parasitics
set spef $handoff_dir/$design.spef
set output [captured read_spef $spef]
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $output]
check {[llength $warnings] == 0} "SPEF reads on the netlist with [llength $warnings] warnings[first $warnings]"
# A driver pin without a net (the clock tree's dummy loads) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set listed {}
set counts {}
set section {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  }
}
if {[dict exists $counts unannotated] && [dict exists $counts "partially unannotated"]} {
  set missing {}
  foreach name $listed {
    set pin [get_pins $name]
    if {[$pin net] ne "NULL"} {
      lappend missing $name
    }
  }
  set partial [dict get $counts "partially unannotated"]
  check {[llength $missing] == 0 && $partial == 0} \
    "SPEF: [llength $missing] nets without parasitics[first $missing], $partial partly ([expr {[llength $listed] - [llength $missing]}] drivers have no net)"
} else {
  check 0 "SPEF: no annotation count in the report"
}

puts "handoff-check: $failures failed"
exit [expr {$failures > 0}]
