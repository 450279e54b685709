# Strap clearance at the partitions' pin rows, on the top's floorplan database
# usage: [CHECK_DB=path.odb] openroad -no_init -exit scripts/check_strap_clearance.tcl
# Exits 1 on any miss, and when it finds no partition, pin row or strap to measure.

set db_path [file normalize [file join [file dirname [info script]] .. build lanai_slr 2_floorplan.odb]]
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set db_path $::env(CHECK_DB)
}
if {![file exists $db_path]} {
  puts "check_strap_clearance: FAIL, no database $db_path"
  exit 1
}
read_db $db_path
puts "check_strap_clearance: $db_path"

# A pin's wire turns onto an M6 track just outside the partition, and that 0.032 um track
# needs 0.072 um of wide-metal spacing to the partition's obstruction and to the strap, plus
# one 0.064 um M6 pitch so that a track always falls in the gap: 0.24 um. Run 33's partition
# measures 0.168 um here and left the top's router at 561 violations. Run 34's measures 0.415 um
# and routed clean.
set minimum_clearance 0.24

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
set passes 0

proc judge {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "  ok    $message"
  } else {
    incr ::misses
    puts "  MISS  $message"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lanai_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] == 0} {
  puts "check_strap_clearance: FAIL, no lanai_port instance in $db_path"
  exit 1
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]

# Pin rows of the partition, in its own coordinates
# The layers that count at a row are its pin layers and the routing layer above each,
# where the router turns a pin's wire.
set rows {}
set master [[lindex $partitions 0] getMaster]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$box yMax] == [$master getHeight]} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } else {
        continue
      }
      if {![dict exists $rows $edge]} {
        dict set rows $edge [dict create x0 [$box xMin] x1 [$box xMax] layers {}]
      }
      dict with rows $edge {
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set names [list [$layer getName]]
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        if {$above ne "NULL"} {
          lappend names [$above getName]
        }
        foreach name $names {
          if {[lsearch -exact $layers $name] < 0} {
            lappend layers $name
          }
        }
      }
    }
  }
}
if {![dict exists $rows north] || ![dict exists $rows south]} {
  puts "check_strap_clearance: FAIL, the partition has pins on its [join [dict keys $rows] { and }] edge only"
  exit 1
}

# Supply shapes of the top on those layers, vias taken layer by layer
set row_layers [lsort -unique [concat {*}[lmap {edge row} $rows {dict get $row layers}]]]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {[lsearch -exact $row_layers $layer] >= 0} {
          lappend straps [list [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch -exact $row_layers $layer] >= 0} {
          lappend straps [list [$net getName] $layer \
            [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        }
      }
    }
  }
}
if {[llength $straps] == 0} {
  puts "check_strap_clearance: FAIL, no supply shape on [join $row_layers {, }]"
  exit 1
}
puts "[llength $partitions] partitions, [llength $straps] supply shapes on [join $row_layers {, }]"

# Nearest strap beyond each pin row
# A strap that reaches over the row's edge into the partition counts with a negative distance.
foreach inst $partitions {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getOrient] ne "R0"} {
    judge 0 "$name placed [$inst getOrient], rows measured for R0 only"
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set box [$inst getBBox]
  dict for {edge row} $rows {
    set row_x0 [expr {$origin_x + [dict get $row x0]}]
    set row_x1 [expr {$origin_x + [dict get $row x1]}]
    set layers [dict get $row layers]
    set edge_y [expr {$edge eq "north" ? [$box yMax] : [$box yMin]}]
    set nearest {}
    foreach strap $straps {
      lassign $strap net layer x0 y0 x1 y1
      if {[lsearch -exact $layers $layer] < 0 || $x1 <= $row_x0 || $x0 >= $row_x1} {
        continue
      }
      if {$edge eq "north" && $y1 > $edge_y} {
        set distance [expr {$y0 - $edge_y}]
        set strap_y $y0
      } elseif {$edge eq "south" && $y0 < $edge_y} {
        set distance [expr {$edge_y - $y1}]
        set strap_y $y1
      } else {
        continue
      }
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net $layer $strap_y]
      }
    }
    if {$nearest eq {}} {
      judge 0 "$name $edge row: no strap on [join $layers {, }]"
      continue
    }
    lassign $nearest distance net layer strap_y
    judge {$distance / $units >= $minimum_clearance} \
      "$name $edge row at y [um $edge_y]: $net $layer at [um $strap_y], [um $distance] um, at least $minimum_clearance"
  }
}

puts "check_strap_clearance: $passes passed, $misses missed"
if {$misses > 0} {
  puts "check_strap_clearance: FAIL"
  exit 1
}
puts "check_strap_clearance: PASS"
