# cell mix of a netlist or database, by function and threshold voltage

proc tally {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0
}

proc report_cell_mix {} {
  set block [ord::get_db_block]
  set counts [dict create]
  set area [dict create]
  set vt_counts [dict create]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      set kind flop
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
      set kind buffer
    } elseif {[string match INV* $name]} {
      set kind inverter
    } elseif {[string match TIE* $name]} {
      set kind tie
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    } else {
      set kind logic
    }
    dict incr counts $kind
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set area $kind [expr {[tally $area $kind] + $cell_area}]
    if {$kind ni {macro tap}} {
      incr total
      if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
        dict incr vt_counts $tag
      }
    }
  }
  puts [format "%-12s %8s %12s" kind cells area_um2]
  foreach kind {logic inverter buffer tie flop clock_gate tap macro} {
    puts [format "%-12s %8d %12.2f" $kind [tally $counts $kind] [tally $area $kind]]
  }
  puts [format "%-12s %8d" "cells" $total]
  foreach tag [lsort [dict keys $vt_counts]] {
    puts [format "vt %-9s %8d %11.1f%%" $tag [dict get $vt_counts $tag] \
      [expr {100.0 * [dict get $vt_counts $tag] / $total}]]
  }
}

if {[info exists ::env(CELL_COUNT_NETLIST)]} {
  source flow/common/libraries.tcl
  read_physical_libraries
  read_verilog $::env(CELL_COUNT_NETLIST)
  link_design $::env(LEVEL)
  report_cell_mix
}
