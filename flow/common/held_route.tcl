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

# The router's minimum-area patches of each net, read from the DEF that the session read:
# the wire path iterator does not return them, and the Tcl binding cannot decode them. A
# patch is a RECT offset from the point before it, on that point's layer (a TAPER keyword
# may stand between them). Returns a dict
# from net name to {layer x1 y1 x2 y2} lists; a RECT that this reading cannot place is an
# error.
proc routed_patches {def} {
  set file [open $def]
  set net ""
  set in_nets 0
  set patches [dict create]
  set count 0
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      # DEF escapes some characters in names with a backslash, the database does not
      set net [string map {\\ {}} $name]
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp {(?:ROUTED|FIXED|COVER|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
        $line -> layer x y dx1 dy1 dx2 dy2]} {
      close $file
      error "held route: a RECT in $def that is not a patch after a point: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
      [expr {$y + $dy2}]]
    incr count
  }
  close $file
  if {!$in_nets} {
    error "held route: $def has no NETS section"
  }
  puts "held route: $count patches of [dict size $patches] nets read from $def"
  return $patches
}

# hold_routed_nets: returns the held nets as {net wire swire} triples; the patches that
# routed_patches read from DEF go into each net's special wire as boxes too, so that the
# router keeps its distance from them
proc hold_routed_nets {{patches {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set held {}
  set boxes 0
  set placed 0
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
    set name [string map {\\ {}} [$net getName]]
    set net_patches {}
    if {[dict exists $patches $name]} {
      set net_patches [dict get $patches $name]
      incr placed [llength $net_patches]
    }
    foreach patch $net_patches {
      lassign $patch layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "held route: patch of net [$net getName] on layer $layer_name, which the technology lacks"
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  # every net named with a patch is in the database (its patches are placed if it is held)
  set names [dict create]
  foreach net [$block getNets] {
    dict set names [string map {\\ {}} [$net getName]] 1
  }
  foreach name [dict keys $patches] {
    if {![dict exists $names $name]} {
      error "held route: patches of net $name, which the database does not hold"
    }
  }
  puts "held route: [llength $held] nets held with $boxes special boxes, $placed of them patches"
  return $held
}

# A net that has a wire again when it is released (one that the router might have written
# for it) loses that wire before the held one is attached, and the count is printed. The
# tile's fix stage of 2026-12-29 04:58 counted none. The changed form of held wires that
# sign-off read after it (runs split at vias, with minimum-area and corner-spacing
# markers) came from the repair's extraction ahead of the DEF (restore_routed_wires).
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

# Extraction (extract_parasitics, in post_route.tcl) writes each wire again without the
# router's patches, the rectangles that it adds for minimum area: the tile's fix stage of
# 2026-12-30 wrote them out of the 44,000 nets that it held, and sign-off's router check
# read 9,587 minimum-area and 4,453 corner-spacing markers on those nets. On the routed
# database of the platform's own small design, a check_drc read 5 markers before the
# extraction, 5,843 after it, and 5 again once each wire was taken from a second copy of
# the database as below. restore_routed_wires gives every net that still has a wire after
# the repair (one whose pins the repair did not change) its wire from the database at
# PATH, which no extraction has touched, by appending it to an empty wire. A net with a
# wire whose counterpart in PATH has none is an error.
proc restore_routed_wires {path} {
  set block [ord::get_db_block]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $path
  set source_block [[$source_db getChip] getBlock]
  set restored 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set source_net [$source_block findNet [$net getName]]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      error "restore: net [$net getName] has a wire here and none in $path"
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    $wire append [$source_net getWire]
    incr restored
  }
  odb::dbDatabase_destroy $source_db
  puts "restore: $restored wires taken again from $path"
}
