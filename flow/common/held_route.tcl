# Routing of the changed nets only, with every other routed net held as it is
# The router lays every net again from its guides whenever it runs: the second route of
# the route stage took the tile's reader 5 return-queue nets long after the repair had
# judged them (setup -36.8 ps at sign-off of 2026-12-28 21:20, from +7.0 ps in the
# repair), and the extract's ended at 87 markers. Here each routed net that is kept gets
# its wires as special wires and is marked special, so that the global and detailed
# routers route only the nets without wires and route round the held ones; its own wire
# is detached, kept in the database, and attached again afterwards. The router writes its
# access points into the database: on a database read from an .odb that still holds the
# first route's access points it stopped on signal 11 (in dbITerm::setAccessPoint), so
# the routing session reads the placed and partly routed design from DEF.

# hold_routed_nets: returns the held nets as {net wire swire} triples
proc hold_routed_nets {} {
  set block [ord::get_db_block]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          # a via: each of its boxes, placed where the shape's box lies
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          set shape_box [$shape getBox]
          set dx [expr {[$shape_box xMin] - [$via_box xMin]}]
          set dy [expr {[$shape_box yMin] - [$via_box yMin]}]
          foreach box [$via getBoxes] {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] \
              [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
            incr boxes
          }
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax] NONE
          incr boxes
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "held route: [llength $held] nets held with $boxes special boxes"
  return $held
}

# A net that has a wire again when it is released (one that the router might have written
# for it) loses that wire before the held one is attached, and the count is printed. The
# tile's fix stage of 2026-12-29 04:58 counted none: the changed form of held wires that
# sign-off read after the run of 02:18 (an M4 run of _02439_ split in two at a via, with
# minimum-area and corner-spacing markers on such nets) has another cause, not yet found.
proc release_held_nets {held} {
  set replaced 0
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr replaced
    }
    $wire attach $net
  }
  puts "held route: [llength $held] nets released, $replaced wires that the router wrote for them removed"
}

# Nets at the router's markers (its -output_drc report): the nets that a marker names and
# every net with a wire within WINDOW um of a marker lose their wires, so that the next
# round lays that neighbourhood again. Routing only the named nets again took the tile's
# markers from 22 to 84 (second round of 2026-12-29 02:47), since the named nets had to
# fit between the same held wires. An empty report names none; a missing report, or a
# net that the database does not hold, is an error.
proc unroute_marker_nets {report {window 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($window * $dbu)}]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  set boxes {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
  }
  set names [lsort -unique $names]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "router marker names net $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  # nets with a wire shape in a window round a marker
  set near 0
  if {$margin > 0 && $boxes ne {}} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      set hit 0
      set paths [odb::dbWirePathItr]
      $paths begin [$net getWire]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      while {!$hit && [$paths getNextPath $path]} {
        while {!$hit && [$paths getNextShape $path_shape]} {
          set shape_box [[$path_shape cget -shape] getBox]
          foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {[$shape_box xMin] <= $bx2 && [$shape_box xMax] >= $bx1 && [$shape_box yMin] <= $by2 \
                && [$shape_box yMax] >= $by1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        odb::dbWire_destroy [$net getWire]
        incr near
      }
    }
  }
  puts "held route: [llength $names] nets named by the [llength $boxes] markers in $report, $count unrouted,\
    and $near more within $window um of them"
}

# Signal nets with two or more pins that have no wire after routing
proc count_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
