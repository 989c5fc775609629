# Threshold-voltage ECO on the routed database
# The kit's LVT, RVT and SLVT flavours of a cell have the same size, pins and obstructions
# on the routing layers; only their threshold-voltage layers differ. Swapping a placed
# cell to another flavour therefore leaves every wire as it is. This stage reads the
# fix stage's database with its wires extracted as the final stage extracts them, and
#  - on each path that misses hold by less than VT_ECO_HOLD_MARGIN ps at either corner,
#    takes one logic cell of the data path a step slower (SLVT to LVT, LVT to RVT), the
#    cell with the most setup slack through it, and keeps the swap only where the setup
#    slack through the cell stays above VT_ECO_SETUP_MARGIN ps and its hold slack grows;
#  - on each path that misses setup by less than VT_ECO_SETUP_MARGIN ps, takes one logic
#    cell a step faster (RVT to LVT, LVT to SLVT) under the same rule with hold and setup
#    exchanged, while the SLVT share stays under 31% (the specification's limit is 32%).
#  - on each signal net whose worst pin slew is over 300 ps (the Liberty's limit is 320),
#    takes the driving logic cell a step faster, where hold through it stays over its
#    margin and the slew falls.
# Registers, clock gates and cells that drive clock nets keep their flavour.
# It then checks that no cell was added, removed or moved and that each changed cell
# differs from its old master in the flavour alone, and writes vt.odb.
# VT_ECO_STEP extract writes the parasitics (vt_eco.spef) in a session of its own, since
# the extraction writes the wires again without the router's patches; VT_ECO_STEP swap
# reads them and makes the swaps.
source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}

# the flavour of a master name, and the name of its flavour VT
proc vt_flavour {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}
proc vt_master {master flavour} {
  regsub {_(L|R|SL)$} $master "_$flavour" name
  return $name
}
# one step slower (hold) or faster (setup); "" where there is none
proc vt_step {flavour direction} {
  set order {SL L R}
  set index [lsearch $order $flavour]
  if {$index < 0} {
    return ""
  }
  incr index [expr {$direction eq "slower" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [lindex $order $index]
}

# worst slack of the paths through any output pin of an instance, in ps
proc inst_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# instances on the data part of a path: each pin's instance, the endpoint's cell and the
# clock network left out
proc data_path_insts {path_end} {
  set block [ord::get_db_block]
  set insts {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 0 end-1] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [lsearch -exact $insts $inst] >= 0} {
      continue
    }
    # registers stay: a flavour also changes their setup and hold times as endpoints
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    # a cell that drives a clock net is part of the tree
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend insts $inst
    }
  }
  return $insts
}

# SLVT share of the level's standard cells, in percent, counted once and kept up to date
# by vt_swap
proc count_flavours {} {
  set ::vt_cells 0
  set ::vt_slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour eq ""} {
      continue
    }
    incr ::vt_cells
    if {$flavour eq "SL"} {
      incr ::vt_slvt
    }
  }
}
proc slvt_share {} {
  return [expr {$::vt_cells ? 100.0 * $::vt_slvt / $::vt_cells : 0.0}]
}
proc vt_swap {inst master} {
  set old [vt_flavour [[$inst getMaster] getName]]
  set new [vt_flavour [$master getName]]
  $inst swapMaster $master
  incr ::vt_slvt [expr {($new eq "SL") - ($old eq "SL")}]
}

# One pass over the paths that miss KIND (hold or setup) by less than MARGIN ps: on each,
# the cell with the most slack of the other kind takes one step of flavour, and the swap
# stays if that slack through the cell stays over its margin. Returns the number of swaps kept.
proc vt_swap_pass {kind margin other_margin slvt_limit} {
  set db [ord::get_db]
  set other [expr {$kind eq "hold" ? "setup" : "hold"}]
  set direction [expr {$kind eq "hold" ? "slower" : "faster"}]
  set path_ends [find_timing_paths -path_delay [expr {$kind eq "hold" ? "min" : "max"}] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  # The paths are read out before any swap, since the timing update after a swap frees
  # the path ends that the search returned.
  set paths {}
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $margin} {
      lappend paths [data_path_insts $path_end]
    }
  }
  unset path_ends
  set kept 0
  set tried 0
  foreach path_insts $paths {
    # candidates, the most slack of the other kind first
    set candidates {}
    foreach inst $path_insts {
      set master [[$inst getMaster] getName]
      set next [vt_step [vt_flavour $master] $direction]
      if {$next eq "" || ($next eq "SL" && [slvt_share] >= $slvt_limit)} {
        continue
      }
      set new_master [$db findMaster [vt_master $master $next]]
      if {$new_master eq "NULL"} {
        continue
      }
      lappend candidates [list $inst $new_master [inst_slack $inst $other]]
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst new_master before
      if {$before < $other_margin} {
        break
      }
      set old_master [$inst getMaster]
      set own_before [inst_slack $inst $kind]
      incr tried
      vt_swap $inst $new_master
      if {[inst_slack $inst $other] < $other_margin || [inst_slack $inst $kind] <= $own_before} {
        vt_swap $inst $old_master
        continue
      }
      incr kept
      break
    }
  }
  puts [format "vt eco: %s pass, %d paths under %.1f ps, %d swaps tried, %d kept" $kind [llength $paths] \
    $margin $tried $kept]
  return $kept
}

# One pass over the signal nets whose worst pin slew is over LIMIT ps: each logic cell that
# drives one takes one step faster, and the swap stays if the hold slack through the cell
# stays over HOLD_MARGIN ps and the net's worst slew falls. Returns the number of swaps
# kept.
proc net_worst_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc vt_slew_pass {limit hold_margin slvt_limit} {
  set db [ord::get_db]
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst [net_worst_slew $net]
    if {$worst > $limit} {
      lappend slow [list $net $worst]
    }
  }
  set kept 0
  foreach entry $slow {
    lassign $entry net worst
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isBlock] || [[$driver getMaster] isSequential]} {
      continue
    }
    set master [[$driver getMaster] getName]
    set next [vt_step [vt_flavour $master] faster]
    if {$next eq "" || ($next eq "SL" && [slvt_share] >= $slvt_limit)} {
      continue
    }
    set new_master [$db findMaster [vt_master $master $next]]
    if {$new_master eq "NULL"} {
      continue
    }
    set old_master [$driver getMaster]
    vt_swap $driver $new_master
    if {[inst_slack $driver hold] < $hold_margin || [net_worst_slew $net] >= $worst} {
      vt_swap $driver $old_master
      continue
    }
    incr kept
  }
  puts [format "vt eco: slew pass, %d nets over %.0f ps, %d drivers swapped" [llength $slow] $limit $kept]
  return $kept
}

# Cells whose master differs from BEFORE (name to master, location and orientation, as
# the swap step records it) in anything but the flavour, and cells added, removed or
# moved, are an error. Returns the number of cells whose flavour changed.
proc check_flavour_changes {before} {
  set block [ord::get_db_block]
  set swapped 0
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "vt eco: the cell count changed from [dict size $before] to [llength [$block getInsts]]"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "vt eco: cell $name is new"
    }
    lassign [dict get $before $name] master x y orient
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      if {[vt_flavour $now] eq "" || [vt_master $master [vt_flavour $now]] ne $now} {
        error "vt eco: cell $name went from $master to $now, not a flavour of it"
      }
      incr swapped
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      error "vt eco: cell $name moved"
    }
  }
  return $swapped
}

proc report_vt_slack {label} {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow] 0] slack]]
  set hold_slow [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner slow] 0] slack]]
  set hold_fast [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner fast] 0] slack]]
  puts [format "vt eco: %s: setup %.1f ps at the slow corner, hold %.1f ps at the slow and %.1f ps at the fast corner, SLVT %.2f%%" \
    $label $setup $hold_slow $hold_fast [slvt_share]]
}

# VT_ECO_STEP check: the procedures alone, for the check's bad case (tests/vteco)
if {$::env(VT_ECO_STEP) eq "check"} {
  return
}
set build $::env(BUILD_DIR)
if {$::env(VT_ECO_STEP) eq "extract"} {
  source flow/common/extract.tcl
  read_db $build/fix.odb
  extract_with_vias $build/vt_eco.spef
} elseif {$::env(VT_ECO_STEP) eq "swap"} {
  source flow/common/cell_counts.tcl
  source flow/common/reports.tcl
  read_db $build/fix.odb
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    read_spef -corner $corner $build/vt_eco.spef
  }
  # the SDC once the parasitics are in, as the route stage's repair reads it
  source flow/common/timing.tcl
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  # the specification's SLVT share is 32% of the flat design's cells
  set slvt_limit 31.0
  # the Liberty's 320 ps less a margin for sign-off's own extraction
  set slew_limit 300
  count_flavours
  report_vt_slack "before"
  set hold_margin $::env(VT_ECO_HOLD_MARGIN)
  set setup_margin $::env(VT_ECO_SETUP_MARGIN)
  for {set pass 1} {$pass <= 6} {incr pass} {
    set kept [vt_swap_pass hold $hold_margin $setup_margin $slvt_limit]
    incr kept [vt_swap_pass setup $setup_margin $hold_margin $slvt_limit]
    incr kept [vt_slew_pass $slew_limit $hold_margin $slvt_limit]
    report_vt_slack "after pass $pass"
    if {$kept == 0} {
      break
    }
  }
  set swapped [check_flavour_changes $before]
  puts "vt eco: $swapped cells changed flavour"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  write_db $build/vt.odb
} else {
  error "VT_ECO_STEP is '$::env(VT_ECO_STEP)', not extract, swap or check"
}
