proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# flops that the ports reach through buffers and inverters alone, within depth nets
proc port_flops {ports {depth_limit 4}} {
  set flops [dict create]
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < $depth_limit && $nets ne {}} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          if {[is_flop $inst]} {
            dict set flops [$inst getName] $inst
          } elseif {[is_repeater $inst]} {
            foreach other [$inst getITerms] {
              set onward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
              if {$onward && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $flops]
}

# the cell that drives a port, behind any buffers and inverters
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "$port is driven through more than 8 repeaters"
}

# the instances must stay inside the box, and other cells outside it
proc create_fence {name box insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] instances in {$box}"
}

# Repair and clock-tree cells join no group, so legalization would push every one that
# landed in a fence out of it, where a fenced partition has no room. Each joins the fence
# it was placed in.
proc adopt_repair_cells {{source_types TIMING}} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getSourceType] ni $source_types || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "repair cells joining a fence: $adopted"
}

# The fences shape the global placement only. Once the tree is in, the detailed placer
# legalizes a fenced group cell by cell, and where one cell of a group finds no site, it
# packs the whole group against the fence's edges instead: the extract's three middle
# readers were moved 6 um on the median and its wire length grew by 27%, which left its
# global route with 57,183 edges over capacity. Without the fences the same legalization
# moved cells 0.1 um on average (at most 3.2 um), for 2% more wire. The groups and regions
# are therefore taken off after global placement, and the cells keep the places that the
# fences gave them.
proc release_fences {} {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "fences released: $released instances"
}
