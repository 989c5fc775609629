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

proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  puts "held route: [llength $held] nets released"
}

# Nets that the router's markers name (its -output_drc report): their wires go, so that
# they are routed again round the held ones. An empty report names none; a missing
# report, or a net that the database does not hold, is an error.
proc unroute_marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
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
  puts "held route: [llength $names] nets named by the router's markers in $report, $count unrouted"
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
