# Repairs on a routed database: what a repair changed, legalized and routed again
# record_design takes each signal net's pins and each cell's master and location before
# the repair; legalize_changed places new and resized cells with every other cell
# locked; destroy_changed_wires takes the wires off every net whose pins changed or whose
# cells changed or moved, for the router to lay again.

proc net_pin_list {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc record_design {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pin_list $net]
    }
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [list $nets $cells]
}

# A resized cell that was fixed (a port buffer at its pin) is legalized like the rest.
proc legalize_changed {record} {
  set cells [lindex $record 1]
  set locked {}
  set unfixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {![dict exists $cells $name]} {
      continue
    }
    set same [expr {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]}]
    if {$status eq "PLACED" && $same} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$status in {FIRM LOCKED} && !$same} {
      $inst setPlacementStatus PLACED
      lappend unfixed [list $inst $status]
    }
  }
  puts "legalization: [llength $unfixed] resized fixed cells among the changed ones"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach entry $unfixed {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

proc destroy_changed_wires {record} {
  lassign $record nets cells
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]]
          || [dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set moved 1
        break
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [net_pin_list $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  return $rerouted
}
