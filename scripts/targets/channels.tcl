# Channel widths at the top: every gap between a hard macro and its nearest neighbour
# Each side of every macro (partition or SRAM) is measured to the nearest macro that faces
# it, or else to the die edge. A gap to the die edge counts only where rows lie in it,
# that is where cells may go.

set db_path [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : ""}]
if {![file exists $db_path]} {
  puts "FAIL channels: no database '$db_path'"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set limit 12.0

proc box_um {box} {
  return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
    [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [box_um [$inst getBBox]]
  }
}
if {[dict size $macros] < 2} {
  puts "FAIL channels: [dict size $macros] macros in $db_path"
  exit 1
}
set rows [lmap row [$block getRows] {box_um [$row getBBox]}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Gap on each side, as {width neighbour x0 y0 x1 y1}
set gaps {}
dict for {name box} $macros {
  lassign $box x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west {set gap [list [expr {$x0 - $die_x0}] "die edge" $die_x0 $y0 $x0 $y1]}
      east {set gap [list [expr {$die_x1 - $x1}] "die edge" $x1 $y0 $die_x1 $y1]}
      south {set gap [list [expr {$y0 - $die_y0}] "die edge" $x0 $die_y0 $x1 $y0]}
      north {set gap [list [expr {$die_y1 - $y1}] "die edge" $x0 $y1 $x1 $die_y1]}
    }
    dict for {other other_box} $macros {
      lassign $other_box a0 b0 a1 b1
      set facing_y [expr {$b0 < $y1 && $y0 < $b1}]
      set facing_x [expr {$a0 < $x1 && $x0 < $a1}]
      switch $side {
        west {set found [expr {$facing_y && $a1 <= $x0 ? [list [expr {$x0 - $a1}] $other $a1 $y0 $x0 $y1] : {}}]}
        east {set found [expr {$facing_y && $a0 >= $x1 ? [list [expr {$a0 - $x1}] $other $x1 $y0 $a0 $y1] : {}}]}
        south {set found [expr {$facing_x && $b1 <= $y0 ? [list [expr {$y0 - $b1}] $other $x0 $b1 $x1 $y0] : {}}]}
        north {set found [expr {$facing_x && $b0 >= $y1 ? [list [expr {$b0 - $y1}] $other $x0 $y1 $x1 $b0] : {}}]}
      }
      if {$found ne {} && [lindex $found 0] < [lindex $gap 0]} {
        set gap $found
      }
    }

    # A strip along the die edge without rows holds no cells
    lassign $gap width neighbour g0 h0 g1 h1
    if {$neighbour eq "die edge"} {
      set has_rows 0
      foreach row $rows {
        lassign $row r0 s0 r1 s1
        if {$r0 < $g1 && $g0 < $r1 && $s0 < $h1 && $h0 < $s1} {
          set has_rows 1
          break
        }
      }
      if {!$has_rows} {
        continue
      }
    }
    lappend gaps [list $width "$side of $name" $neighbour]
  }
}
if {[llength $gaps] == 0} {
  puts "FAIL channels: no gap measured in $db_path"
  exit 1
}

set gaps [lsort -real -decreasing -index 0 $gaps]
set wide [lmap gap $gaps {expr {[lindex $gap 0] > $limit + 1e-6 ? $gap : [continue]}}]
foreach gap [lrange $wide 0 9] {
  puts [format "  %.3f um %s to %s" {*}$gap]
}
lassign [lindex $gaps 0] width where neighbour
set verdict [expr {[llength $wide] == 0 ? "PASS" : "FAIL"}]
puts [format "%s channels %s: %d gaps, %d wider than %.0f um, widest %.3f um %s to %s" \
  $verdict [$block getName] [llength $gaps] [llength $wide] $limit $width $where $neighbour]
exit [expr {$verdict eq "FAIL"}]
