# Inner clock latency of a hardened block, for the level above
# Sourced by the abstract stage, with one corner's views, the block's constraints and
# its parasitics loaded. For each clock that enters on a port it writes the mean
# arrival at the block's register clock pins, in ps from the port, one line a port:
#   clk_core 182.2
# The timing model states only the extremes, as its min and max clock tree paths. The
# top balances its own registers and SRAMs against the partitions' registers by this
# figure (run 29's partition at the fast corner: 10,067 core registers 151.6 to 216.3 ps
# behind clk_core, mean 182.2).

proc write_clock_latency {path} {
  set lines {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      fail "clock latency: clock [get_name $clock] has [llength $sources] source pins, not one port"
    }
    set port [get_full_name [lindex $sources 0]]
    if {[get_ports -quiet $port] eq ""} {
      fail "clock latency: clock [get_name $clock] starts at $port, which is no port"
    }
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {[dict size $means] != 1} {
      fail "clock latency: clock $name has [dict size $means] corners of arrivals, not one"
    }
    set mean [expr {[lindex [dict values $means] 0] * 1e12}]
    lappend lines [format "%s %.1f" $port $mean]
    puts [format "clock latency: %s (%s) %.1f ps over %d registers" $port $name $mean [dict size $pins]]
  }
  if {![llength $lines]} {
    fail "clock latency: no clock"
  }
  set handle [open $path w]
  puts $handle [join [lsort $lines] "\n"]
  close $handle
}
