# SLVT share of the standard cells of one level
# Taps and end caps (LEF class CORE WELLTAP), fillers and decaps (CORE SPACER) and
# macros are not counted.

set db_path [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : ""}]
if {![file exists $db_path]} {
  puts "FAIL slvt: no database '$db_path'"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set limit 25.0

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt: no standard cells in $db_path"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt %s: %d of %d cells, %.2f%% (at most %.0f%%)" $verdict [$block getName] $slvt $cells $share $limit]
exit [expr {$verdict eq "FAIL"}]
