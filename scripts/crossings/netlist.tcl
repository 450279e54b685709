# Net terminals and cell places of a block, for the crossing count
# usage: CROSSINGS_DB=in.odb CROSSINGS_OUT=out.txt openroad -no_init -exit netlist.tcl
# Lines: "cell INST MASTER X Y AREA", then "net NAME" followed by its terminals as
# "pin D|L INST MASTER PIN X Y" (a port has INST "port"). Places are in um.

set db_path [expr {[info exists ::env(CROSSINGS_DB)] ? $::env(CROSSINGS_DB) : ""}]
set out_path [expr {[info exists ::env(CROSSINGS_OUT)] ? $::env(CROSSINGS_OUT) : ""}]
if {![file isfile $db_path]} {
  puts "FAIL crossings: no database '$db_path'"
  exit 1
}
if {$out_path eq ""} {
  puts "FAIL crossings: CROSSINGS_OUT not set"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL crossings: no block in $db_path"
  exit 1
}
set units [expr {double([$block getDbUnitsPerMicron])}]

proc center {box} {
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

set handle [open $out_path.part w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  puts $handle "cell [$inst getName] [$master getName] [center [$inst getBBox]] [format %.4f $area]"
}

set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  puts $handle "net [$net getName]"
  incr nets
  foreach term [$net getBTerms] {
    set role [expr {[$term getIoType] eq "INPUT" ? "D" : "L"}]
    set box [$term getBBox]
    puts $handle "pin $role port - [$term getName] [center $box]"
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set role [expr {[$iterm isOutputSignal] ? "D" : "L"}]
    set inst [$iterm getInst]
    puts $handle "pin $role [$inst getName] [[$inst getMaster] getName] [$mterm getName] [center [$inst getBBox]]"
  }
}
close $handle
if {$nets == 0} {
  puts "FAIL crossings: no signal nets in $db_path"
  exit 1
}
file rename -force $out_path.part $out_path
puts "crossings: $nets nets of $db_path in $out_path"
