# Clock insertion delay and skew, flat across both levels at one corner
# Insertion runs from clk_core to every register and SRAM clock pin. Both figures use
# the late arrival of the rising edge, with the derates of the constraints.

set check_name clocks
source [file join [file dirname [info script]] flat.tcl]

set insertion_limits {core 600 half 700 quarter 700}
set skew_limit 100
set domain_clocks {core {core core_gated} half half quarter quarter}
set results {}

proc judge {label value limit} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  lappend ::results $verdict
  puts [format "%s %s %s: %.1f ps (at most %d)" $verdict $label $::corner $value $limit]
}

# Late arrival of each domain at a clock pin, in ps
proc arrivals_at {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      fail "clock $clock is ideal at [get_full_name $pin]"
    }
    dict for {domain clocks} $::domain_clocks {
      if {$clock in $clocks} {
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {![dict exists $found $domain] || $time > [dict get $found $domain]} {
          dict set found $domain $time
        }
      }
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict for {domain time} [arrivals_at $pin] {
    dict set arrivals $domain $name $time
  }
}

# Insertion and skew within each domain
dict for {domain limit} $insertion_limits {
  if {![dict exists $arrivals $domain]} {
    fail "no clock pin of $domain"
  }
  set pins [lsort -real -stride 2 -index 1 [dict get $arrivals $domain]]
  lassign [lrange $pins 0 1] first_pin first
  lassign [lrange $pins end-1 end] last_pin last
  puts [format "%s %s: %d clock pins, %.1f ps at %s to %.1f ps at %s" $domain $corner \
    [expr {[llength $pins] / 2}] $first $first_pin $last $last_pin]
  judge "insertion $domain" $last $limit
  judge "skew $domain" [expr {$last - $first}] $skew_limit
}

# Skew at crossings, over every register pair that a path joins
foreach {launch capture} {core half half core core quarter quarter core} {
  set ends [find_timing_paths -from [get_clocks [dict get $domain_clocks $launch]] \
    -to [get_clocks [dict get $domain_clocks $capture]] -path_delay max \
    -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no path from $launch to $capture"
  }
  set pairs 0
  set worst -1
  foreach end $ends {
    # A clock gate's enable is captured at the gate, which is no register.
    set capture_pin [[$end target_clk_path] pin]
    set capture_times [arrivals_at $capture_pin]
    if {![dict exists $capture_times $capture]} {
      fail "no $capture arrival at [get_full_name $capture_pin]"
    }
    set capture_time [dict get $capture_times $capture]
    set capture_pin [get_full_name $capture_pin]
    foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
      set start_pin [get_full_name $start]
      if {![dict exists $arrivals $launch $start_pin]} {
        continue
      }
      incr pairs
      set skew [expr {abs($capture_time - [dict get $arrivals $launch $start_pin])}]
      if {$skew > $worst} {
        set worst $skew
        set worst_pair "$start_pin to $capture_pin"
      }
    }
  }
  if {$pairs == 0} {
    fail "no register pair from $launch to $capture"
  }
  puts "crossing $launch to $capture $corner: $pairs register pairs, worst $worst_pair"
  judge "crossing skew $launch to $capture" $worst $skew_limit
}

set failed [llength [lsearch -all $results FAIL]]
puts "clocks $corner: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
