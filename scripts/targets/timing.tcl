# Worst setup and hold slack, flat across both levels at one corner and mode

set check_name timing
source [file join [file dirname [info script]] flat.tcl]

set failed 0
foreach {kind min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no constrained $kind path"
  }
  set worst [lindex $ends 0]
  set slack [sta::time_sta_ui [$worst slack]]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  incr failed [expr {$slack < 0}]
  puts [format "%s %s %s %s: worst slack %.1f ps, from %s to %s" $verdict $kind $corner $mode $slack \
    [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
}
if {$failed > 0} {
  report_checks -path_delay min_max -group_path_count 3 -format end
}
exit [expr {$failed > 0}]
