# The top's own scan flops form two chains, one for each clock. The partitions' chains
# pass through the top as plain wires and are not touched here. Each chain runs once
# round the die, in the order of the flops' angle about the die centre, from its scan_in
# pin back to its scan_out pin beside it, so no stage has to cross the tile row twice.

proc drop_dangling_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_dangling_driver $input
  }
}

# angle about the die centre, with the die scaled to a square
proc angle_on_die {x y} {
  set die [[ord::get_db_block] getDieArea]
  set u [expr {($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  set v [expr {($y - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
  expr {atan2($v, $u)}
}

proc stitch_top_chains {chain_file chains} {
  set block [ord::get_db_block]
  set pi [expr {acos(-1)}]

  # flops by the clock port at the root of their clock
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend members [clock_root $inst] $inst
    }
  }
  foreach root [dict keys $members] {
    if {![dict exists $chains $root]} {
      error "[llength [dict get $members $root]] scan flops on $root, which has no chain"
    }
  }

  set file [open $chain_file w]
  puts $file "chain\tposition\tinstance\tqn_inverted"
  dict for {root chain} $chains {
    if {![dict exists $members $root]} {
      error "no scan flop on $root for chain $chain"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # clockwise from the scan_in pin
    set pin_box [[lindex [$input getBPins] 0] getBBox]
    set start [angle_on_die [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
    set placed {}
    foreach inst [dict get $members $root] {
      lassign [flop_location $inst] x y
      set turn [expr {fmod($start - [angle_on_die $x $y] + 4 * $pi, 2 * $pi)}]
      lappend placed [list $turn $inst]
    }
    set order [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]

    set net [$input getNet]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      # QN of an SDFH is the inverse of what it took in, so every stage inverts
      puts $file "$chain\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
      incr position
    }

    # scan_out is tied low in the RTL
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL"} {
      drop_dangling_driver $tied
    }
    puts "scan chain $chain on $root: [llength $order] flops, [expr {[llength $order] % 2 ? "inverting" : "not inverting"}]"
  }
  close $file
}
