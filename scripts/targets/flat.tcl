# Flat view of both levels at one corner and mode, sourced by the sta scripts
# TARGET_CORNER is SS, TT or FF, TARGET_MODE func or shift. The netlists, parasitics and
# constraints default to what sign-off leaves under build/signoff.

set ::env(BLOCK) lanai_slr
source [file join [file dirname [info script]] .. .. flow lib settings.tcl]

proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

set corner [env_or TARGET_CORNER SS]
set mode [env_or TARGET_MODE func]
set top_netlist [env_or TOP_NETLIST $flow_root/build/signoff/lanai_slr/layout/final.v]
set port_netlist [env_or PORT_NETLIST $flow_root/build/signoff/lanai_port/layout/final.v]
set top_spef_dir [env_or TOP_SPEF_DIR $flow_root/build/signoff/lanai_slr/parasitics]
set port_spef_dir [env_or PORT_SPEF_DIR $flow_root/build/signoff/lanai_port/parasitics]
set sdc [env_or TARGET_SDC $flow_root/constraints/lanai_slr.sdc]
set work_dir [file normalize [env_or TARGET_WORK $flow_root/build/targets/work]]

if {![dict exists {SS slow TT typical FF fast} $corner]} {
  fail "unknown corner $corner"
}
foreach path [list $top_netlist $port_netlist $sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Parasitics: none only when asked for, never for a missing file
set use_spef [expr {[env_or TARGET_SPEF 1] ne "0"}]
if {$use_spef} {
  foreach path [list $top_spef_dir/$corner.spef $port_spef_dir/$corner.spef] {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
}

# Libraries
# The kit's clock gates give the falling arc a condition that also holds when ENA is tied
# high, and the timer then drops the gate's rising edge. The generator's core gate is tied
# so, and its registers would lose the gate from their insertion delay. We read run-time
# copies of the sequential libraries without that condition.
file mkdir $work_dir
set libs {}
foreach lib [corner_libs [dict get {SS slow TT typical FF fast} $corner] $vt_repair_tags] {
  if {[string match *_SEQ_* $lib]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      fail "no conditional clock gate arc in $lib"
    }
    set lib $work_dir/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend libs $lib
}
lappend libs $sram_lib

if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach lib $libs {
  read_liberty $lib
}

# Netlists, with every copy of the partition from its own netlist
read_verilog $port_netlist
read_verilog $top_netlist
if {![link_design lanai_slr]} {
  fail "link_design lanai_slr failed"
}
set partitions [get_cells -quiet -filter "ref_name == lanai_port" *]
if {[llength $partitions] == 0} {
  fail "no lanai_port instance in $top_netlist"
}

# Parasitics
# read_spef takes each file's divider from its header. The sign-off SPEF of a flat layout uses
# "|", because its names hold slashes; setting the timer's own divider to match while reading
# left every such name unmatched on the real netlists (553,177 nets of run 18).
if {$use_spef} {
  read_spef $top_spef_dir/$corner.spef
  foreach cell $partitions {
    read_spef -path [get_full_name $cell] $port_spef_dir/$corner.spef
  }

  # Every driven net annotated, so that a copy read under a wrong path shows
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name] && [get_nets -quiet -of_objects [get_pins -quiet $name]] ni {{} NULL}} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] driven nets without parasitics, first [lrange $unannotated 0 2]"
  }
}

# Constraints of the mode, with the tree taken as built
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $flow_root
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
puts "flat view: $corner, $mode, [llength $partitions] partitions, parasitics [expr {$use_spef ? {read} : {none}}]"
