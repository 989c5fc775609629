# Gated clock branches of a level: for each clock gate, its registers' spread, the gate's
# distance from their centre, and the worst clock-pin slew (ps, the worse corner). A report
# for the run records, not a check:
#   GATED_DB=build/taa_bank_tile/grt.odb LEVEL=taa_bank_tile ... openroad -exit scripts/report_gated_clocks.tcl
source flow/common/libraries.tcl
read_db $::env(GATED_DB)
set ::clock_tree_built 1
source flow/common/timing.tcl
if {[info exists ::env(GATED_SPEF)]} {
  read_spef $::env(GATED_SPEF)
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# clock-pin slews by name
set slews [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set slews [get_full_name $pin] [get_property $pin slew_max]
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set rows {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks {}
  set wire 0.0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set wire [expr {$wire + ([$box dx] + [$box dy]) / $dbu}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {$sinks eq {}} {
    continue
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set distance [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / $dbu}]
  set slew 0.0
  foreach iterm $sinks {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $slews $name]} {
      set slew [expr {max($slew, [dict get $slews $name])}]
    }
  }
  lappend rows [list [$gate getName] [llength $sinks] $spread $distance $wire $slew]
}

set rows [lsort -real -decreasing -index 5 $rows]
puts [format "%-60s %6s %10s %12s %10s %10s" gate sinks "spread um" "gate off um" "HPWL um" "slew ps"]
foreach row [lrange $rows 0 19] {
  puts [format "%-60s %6d %10.1f %12.1f %10.1f %10.1f" {*}$row]
}
set spreads [lsort -real [lmap row $rows {lindex $row 2}]]
set slews [lsort -real [lmap row $rows {lindex $row 5}]]
puts [format "gates %d, register spread median %.1f um, worst %.1f um, clock-pin slew median %.1f ps, worst %.1f ps" \
  [llength $rows] [lindex $spreads [expr {[llength $spreads] / 2}]] [lindex $spreads end] \
  [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]
