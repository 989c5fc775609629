proc is_partition {cell} {
  expr {[get_property $cell ref_name] in {taa_bank_tile taa_extract}}
}

# where a path starts or ends: a port, a partition pin or a register of the top
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  expr {[is_partition [get_cells -of_objects $pin]] ? "partition" : "top"}
}

# worst slack and total negative slack of setup paths, by where they start and end
proc report_path_classes {} {
  set classes [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $ends {
    set start [pin_kind [get_property $path_end startpoint]]
    set end [pin_kind [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    set class "$start to $end"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 1e9 0.0 0]
    }
    lassign [dict get $classes $class] count worst total failing
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set classes $class [list $count $worst $total $failing]
  }
  puts [format "%-26s %9s %9s %11s %8s" class endpoints wns_ps tns_ps failing]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst total failing
    puts [format "%-26s %9d %9.1f %11.1f %8d" $class $count $worst $total $failing]
  }
}

# standard-cell area over row area in each band of the top
proc report_band_utilization {bands} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts [format "%-14s %10s %10s %6s" band cells_um2 rows_um2 util]
  dict for {band box} $bands {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set cx [expr {([$row_box xMin] + [$row_box xMax]) / 2.0 / $dbu}]
      set cy [expr {([$row_box yMin] + [$row_box yMax]) / 2.0 / $dbu}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set rows [expr {$rows + [$row_box dx] * [$row_box dy] / $dbu / $dbu}]
      }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set cell_box [$inst getBBox]
      set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 / $dbu}]
      set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0 / $dbu}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      }
    }
    puts [format "%-14s %10.1f %10.1f %5.1f%%" $band $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
  }
}
