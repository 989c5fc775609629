# pin placement by edge, on free tracks clear of the supply straps

proc port_bits {base} {
  set block [ord::get_db_block]
  if {[$block findBTerm $base] ne "NULL"} {
    return [list $base]
  }
  set prefix "$base\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0 || [string index $name end] ne "\]"} {
      continue
    }
    set index [string range $name [string length $prefix] end-1]
    if {[string is integer -strict $index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    error "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# intervals along the edge that the supply wires of the layer cover, widened by the spacing
proc strap_intervals {side layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set vertical [expr {$side in {north south}}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  lassign [switch $side {
    north {list [$die xMin] [expr {[$die yMax] - 1}] [$die xMax] [$die yMax]}
    south {list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 1}]}
    west {list [$die xMin] [$die yMin] [expr {[$die xMin] + 1}] [$die yMax]}
    east {list [expr {[$die xMax] - 1}] [$die yMin] [$die xMax] [$die yMax]}
  }] edge_x0 edge_y0 edge_x1 edge_y1

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMax] < $edge_x0 || [$box xMin] > $edge_x1 || [$box yMax] < $edge_y0 || [$box yMin] > $edge_y1} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $blocked
}

# tracks of the layer along the edge between low and high (um), clear of the supply wires
proc edge_tracks {side layer_name low high} {
  global blocked_intervals
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {![info exists blocked_intervals($side/$layer_name)]} {
    set blocked_intervals($side/$layer_name) [strap_intervals $side $layer_name]
  }

  set coords [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set free {}
  foreach coord $coords {
    if {$coord < $low || $coord > $high} {
      continue
    }
    set clear 1
    foreach interval $blocked_intervals($side/$layer_name) {
      if {$coord >= [lindex $interval 0] && $coord <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $coord
    }
  }
  return $free
}

# spread the pins evenly, in list order, over the free tracks between low and high;
# tracks that an earlier group took are skipped
proc place_pin_group {side layer_name names low high} {
  global used_tracks
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks {}
  foreach coord [edge_tracks $side $layer_name $low $high] {
    if {![info exists used_tracks($side/$layer_name/$coord)]} {
      lappend tracks $coord
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins need more than the [llength $tracks] free $layer_name tracks on the $side edge between $low and $high"
  }

  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 0.192
  set index 0
  foreach name $names {
    set coord [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    incr index
    set used_tracks($side/$layer_name/$coord) 1
    set along [expr {$coord / double($dbu)}]
    switch $side {
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    set size [expr {$side in {north south} ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
}
