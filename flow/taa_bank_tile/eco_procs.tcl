# procedures that the two stages of the late change share

# pins of an endpoint list from the patch, as the timer names them
proc endpoint_pins {endpoints} {
  set pins {}
  foreach endpoint $endpoints {
    lassign $endpoint kind key
    switch $kind {
      register {
        if {[dict exists $::register_insts $key]} {
          lappend pins [sta::find_pin [dict get $::register_insts $key]/D]
        }
      }
      gate {
        lappend pins [sta::find_pin $key/ENA]
      }
      sram {
        lappend pins [sta::find_pin $key]
      }
      port {
        lappend pins [sta::find_pin $key]
      }
    }
  }
  return [lsearch -all -inline -not $pins NULL]
}

proc worst_slack {pins delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1] {
    set worst [expr {[$path_end slack] * 1e12}]
  }
  return $worst
}

proc report_changed_paths {stage pins} {
  set setup [worst_slack $pins max slow]
  set hold [worst_slack $pins min fast]
  puts [format "eco %s: changed endpoints %d, worst setup %.1f ps (slow), worst hold %.1f ps (fast)" \
    $stage [llength $pins] $setup $hold]
  return [list $setup $hold]
}

# register instances by the register's name, without the suffix of the cell
proc register_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set names [lindex [split [$inst getName] $] 0] [$inst getName]
    }
  }
  return $names
}

# pins of a net, as instance and pin names
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }] [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# the pin that a scan path from this net reaches through buffers: an SI pin or a scan_out port
proc scan_successor {net} {
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
  }
  return NULL
}

# scan chains, traced from the scan inputs
proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "chain\tposition\tinstance\tqn_inverted"
  set chain 0
  while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set position 0
    set next [scan_successor [$input getNet]]
    while {[string match *dbITerm* $next]} {
      set inst [$next getInst]
      puts $file "$chain\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
      incr position
      set next [scan_successor [[$inst findITerm QN] getNet]]
    }
    if {$next eq "NULL"} {
      close $file
      error "eco: scan chain $chain breaks after $position flops"
    }
    puts "scan chain $chain: $position flops, ends on [$next getName]"
    incr chain
  }
  close $file
}

# Utilization of the standard-cell area in 10 um bins around the new cells: the ten
# fullest bins that hold new cells, with the share that the new cells take. Macros and
# their halos count as used.
proc report_eco_density {stage new_insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set used [dict create]
  set fresh [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
        set x0 [expr {max([$box xMin], $x * $bin)}]
        set x1 [expr {min([$box xMax], ($x + 1) * $bin)}]
        set y0 [expr {max([$box yMin], $y * $bin)}]
        set y1 [expr {min([$box yMax], ($y + 1) * $bin)}]
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / ($bin * $bin)}]
        set key "$x $y"
        dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0) + $area}]
        if {[dict exists $new_names [$inst getName]]} {
          dict set fresh $key [expr {([dict exists $fresh $key] ? [dict get $fresh $key] : 0) + $area}]
        }
      }
    }
  }
  set rows {}
  dict for {key area} $fresh {
    lappend rows [list [dict get $used $key] $area $key]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set full 0
  foreach row $rows {
    if {[lindex $row 0] > 0.9} {
      incr full
    }
  }
  puts [format "eco density %s: %d bins of 10 um hold new cells, %d of them over 90%% used" $stage [llength $rows] $full]
  foreach row [lrange $rows 0 9] {
    lassign $row total area key
    lassign $key x y
    puts [format "  bin x %3d-%3d y %3d-%3d um: used %5.1f%%, new cells %5.1f%%" \
      [expr {$x * 10}] [expr {$x * 10 + 10}] [expr {$y * 10}] [expr {$y * 10 + 10}] \
      [expr {100 * $total}] [expr {100 * $area}]]
  }
}

# The tile's own global route, run on the patched tile, took clock nets through the
# crowded channel west of the first macro column (clknet_3_5_0_clk_regs: 149 guides for
# 29, and 31.6 fF of wire for 7.3), and the routed tile missed setup by 345.8 ps and hold
# by 327.1 ps. The tree's nets that the patch left alone therefore keep the base's guides,
# which the router then follows.
proc save_clock_guides {path new_insts} {
  set block [ord::get_db_block]
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set file [open $path w]
  set kept 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    set guides [$net getGuides]
    if {$touched || $guides eq {}} {
      incr skipped
      continue
    }
    set rows {}
    foreach guide $guides {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend rows [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $file [list [$net getName] $rows]
    incr kept
  }
  close $file
  puts "eco: base guides kept for $kept clock nets, $skipped clock nets routed anew"
}

# guides written by save_clock_guides, laid in again after the global route. Keeping the
# base's guides on every net whose pins all belong to base cells (20,700 nets) was tried as
# well: the router then stood at 2,796 markers after five passes, against 191 with the
# clock nets' guides alone, and was stopped.
proc restore_base_guides {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set restored 0
  while {[gets $file line] >= 0} {
    lassign $line name rows
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name is gone"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach row $rows {
      lassign $row layer via x0 y0 x1 y1
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr restored
  }
  close $file
  puts "eco: base guides restored on $restored nets"
}

# The router can stop with DRT-1231 on an untouched pin beside a new cell, whose kept wire
# blocks its access. The wires of every net that meets a cell within 2 um of a new one then
# go too, and the router runs again.
proc route_eco {name new_insts} {
  global build
  set arguments [list -output_drc $build/${name}_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$arguments} message]} {
    puts "eco: detailed route stopped ($message), wires beside the new cells go"
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    set bin [expr {10 * $dbu}]
    set bins [dict create]
    foreach inst $new_insts {
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      for {set x [expr {[lindex $area 0] / $bin - 1}]} {$x <= [lindex $area 2] / $bin} {incr x} {
        for {set y [expr {[lindex $area 1] / $bin - 1}]} {$y <= [lindex $area 3] / $bin} {incr y} {
          dict lappend bins "$x $y" $area
        }
      }
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach area [dict get $bins $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    global_route -start_incremental
    dict for {net_name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    puts "eco: [dict size $nets] more nets to route again"
    detailed_route {*}$arguments
  }
}

# base cells that the repair resized and the legalizer moved, for the frozen check's
# exceptions
proc write_moved_base_cells {path base_insts} {
  set file [open $path w]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_insts $name]} {
      continue
    }
    lassign [dict get $base_insts $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
      puts $file [list [string map {\\ {}} $name] $master [[$inst getMaster] getName] $x $y $new_x $new_y]
      incr moved
    }
  }
  close $file
  puts "eco: $moved base cells moved by the repair, written to $path"
}
