# standard-cell area, taps included, over the core less the macros and their halos

proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend spans [list $by0 $by1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $top)}]
      if {$y1 > $y0} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      }
    }
    set area [expr {$area + $covered * ($x1 - $x0)}]
  }
  return $area
}

proc report_utilization {{halo 2.0}} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

  set cell_area 0.0
  set kept_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend kept_out [list \
        [expr {max($core_x0, [$box xMin] / $dbu - $halo)}] [expr {max($core_y0, [$box yMin] / $dbu - $halo)}] \
        [expr {min($core_x1, [$box xMax] / $dbu + $halo)}] [expr {min($core_y1, [$box yMax] / $dbu + $halo)}]]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set blocked [union_area $kept_out]
  set free [expr {$core_area - $blocked}]
  set utilization [expr {100.0 * $cell_area / $free}]
  puts [format "utilization: cells %.1f um2, core %.1f um2, macros with %.1f um halos %.1f um2, free %.1f um2, %.1f%%" \
    $cell_area $core_area $halo $blocked $free $utilization]
  return $utilization
}

if {[info exists ::env(UTILIZATION_DB)]} {
  read_db $::env(UTILIZATION_DB)
  report_utilization
}
