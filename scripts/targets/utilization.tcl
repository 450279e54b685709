# Partition utilization: standard-cell area over the core area less macros
# Fillers and decaps (LEF class CORE SPACER) are left out of the cell area, taps and
# end caps are counted. The specification asks for 56%, and we hold it to 2 points,
# as the floorplan check does.

set db_path [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : ""}]
if {![file exists $db_path]} {
  puts "FAIL utilization: no database '$db_path'"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set target 56.0
set tolerance 2.0

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # Only the part of a macro that lies inside the core
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + $dx * $dy / $units / $units}]
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}
set free_area [expr {$core_area - $macro_area}]
if {$cell_area == 0 || $free_area <= 0} {
  puts "FAIL utilization: no cells or no free core area in $db_path"
  exit 1
}

set utilization [expr {100.0 * $cell_area / $free_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization %s: %.1f%%, %.1f um2 of cells over %.1f um2 of core (%.0f%% within %.0f points)" \
  $verdict [$block getName] $utilization $cell_area $free_area $target $tolerance]
exit [expr {$verdict eq "FAIL"}]
