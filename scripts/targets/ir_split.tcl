# Static IR drop of both levels together, from each level's sign-off report
# The drops of partition and top add on every rail, and the sum may reach 3% of the
# supply. Each level's own share (1% and 2%) is judged by sign-off's ir check.
# usage: tclsh ir_split.tcl [PARTITION_REPORT TOP_REPORT]

package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
lassign $argv port_report top_report
if {$port_report eq ""} {
  set port_report $root/build/signoff/lanai_port/report.json
  set top_report $root/build/signoff/lanai_slr/report.json
}
set limit 3.0

proc fail {message} {
  puts "FAIL ir_split: $message"
  exit 1
}

# Drop of each rail in percent, from the items drop/NET of the ir check
proc drops {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  set handle [open $path]
  if {[catch {json::json2dict [read $handle]} report]} {
    fail "$path: $report"
  }
  close $handle
  if {![dict exists $report checks ir items]} {
    fail "$path has no ir check"
  }
  set found {}
  foreach item [dict get $report checks ir items] {
    if {![string match drop/* [dict get $item name]]} {
      continue
    }
    set net [string range [dict get $item name] 5 end]
    if {[dict get $item status] eq "error" || ![regexp {^([-0-9.eE+]+) %} [dict get $item text] -> percent]} {
      fail "$path: no drop for $net ([dict get $item text])"
    }
    dict set found $net $percent
  }
  if {[dict size $found] == 0} {
    fail "$path: the ir check gives no rail"
  }
  return $found
}

set port [drops $port_report]
set top [drops $top_report]
set failed 0
foreach net [lsort -unique [concat [dict keys $port] [dict keys $top]]] {
  if {![dict exists $port $net] || ![dict exists $top $net]} {
    fail "$net is in one report only"
  }
  set sum [expr {[dict get $port $net] + [dict get $top $net]}]
  set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  incr failed [expr {$verdict eq "FAIL"}]
  puts [format "%s ir_split %s: partition %.3f%% + top %.3f%% = %.3f%% (at most %.0f%%)" \
    $verdict $net [dict get $port $net] [dict get $top $net] $sum $limit]
}
exit [expr {$failed > 0}]
