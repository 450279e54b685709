# Outline of the top: aspect ratio with the long side east-west
# The plan sizes the die for about 2.5 to 1 and tries other arrangements above 2.75 to
# 1, so we accept 2.25 to 2.75.

set db_path [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : ""}]
if {![file exists $db_path]} {
  puts "FAIL outline: no database '$db_path'"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
if {$width <= 0 || $height <= 0} {
  puts "FAIL outline: no die area in $db_path"
  exit 1
}

set ratio [expr {$width / $height}]
set verdict [expr {$ratio >= 2.25 && $ratio <= 2.75 ? "PASS" : "FAIL"}]
puts [format "%s outline %s: %.1f x %.1f um, %.2f to 1 east-west (2.25 to 2.75)" \
  $verdict [$block getName] $width $height $ratio]
exit [expr {$verdict eq "FAIL"}]
