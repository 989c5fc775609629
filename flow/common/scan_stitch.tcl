proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "no driver on the clock net [$net getName] of [$inst getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$source findITerm A]
    } else {
      error "clock of [$inst getName] comes from $master"
    }
  }
  error "clock of [$inst getName] passes more than 16 cells"
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flops are shared out over the chains along the long side of the die. Each chain runs
# to and fro along the long side of its share in an even number of lanes, so that it starts
# and ends at the end of the share nearest its scan pins.
# With group_by_gate, the flops behind one clock gate follow each other in the chain, in
# the order of the gate's flops' centre, because a stage from one gated branch into
# another needs a hold buffer for the skew between them. The tile's return queues took
# 2,694 such buffers when stitched by location alone.
proc stitch_scan_chains {chain_file {group_by_gate 0}} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set wide [expr {[$die dx] >= [$die dy]}]

  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set roots [clock_root $inst] 1
    }
  }
  if {[dict size $roots] != 1} {
    error "chains stay inside one clock, but the scan flops see [dict keys $roots]"
  }
  set inputs [port_bits scan_in]
  set outputs [port_bits scan_out]
  set chains [llength $inputs]

  # clock gate of each flop, and the centre of the flops behind it
  set gate_of [dict create]
  set sums [dict create]
  foreach inst $flops {
    set gate [$inst getName]
    if {$group_by_gate} {
      set clock_net [[$inst findITerm CLK] getNet]
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$clock_net getName]
        }
      }
    }
    dict set gate_of $inst $gate
    lassign [flop_location $inst] x y
    if {[dict exists $sums $gate]} {
      lassign [dict get $sums $gate] sum_x sum_y count
      dict set sums $gate [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    } else {
      dict set sums $gate [list $x $y 1]
    }
  }

  # equal shares along the long side of the die
  set placed {}
  foreach inst $flops {
    lassign [flop_location $inst] own_x own_y
    lassign [dict get $sums [dict get $gate_of $inst]] sum_x sum_y count
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lappend placed [list [expr {$wide ? $x : $y}] $x $y $inst $own_x $own_y]
  }
  set placed [lsort -integer -index [expr {$wide ? 4 : 5}] $placed]
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]

  set file [open $chain_file w]
  puts $file "chain\tposition\tinstance\tqn_inverted"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set xs [lsort -integer [lmap entry $share {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $share {lindex $entry 2}]]
    set tall [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]}]
    set along [expr {$tall ? 2 : 1}]
    set across [expr {$tall ? 1 : 2}]
    set across_values [expr {$tall ? $xs : $ys}]
    set along_values [expr {$tall ? $ys : $xs}]
    set across_min [lindex $across_values 0]
    set span [expr {[lindex $across_values end] - $across_min + 1}]

    # lanes about 6 um wide, an even number of them
    set lanes [expr {2 * max(1, round($span / $dbu / 12.0))}]
    set lane_width [expr {double($span) / $lanes}]

    set pin_box [[lindex [[$block findBTerm [lindex $inputs $chain]] getBPins] 0] getBBox]
    set pin [expr {$tall ? [$pin_box yMin] : [$pin_box xMin]}]
    set from_low [expr {abs($pin - [lindex $along_values 0]) <= abs($pin - [lindex $along_values end])}]

    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set members {}
      foreach entry $share {
        if {min($lanes - 1, int(([lindex $entry $across] - $across_min) / $lane_width)) == $lane} {
          lappend members [list [lindex $entry $along] [lindex $entry 3] [lindex $entry [expr {$along + 3}]]]
        }
      }
      set direction [expr {($lane % 2 == 0) == $from_low ? "-increasing" : "-decreasing"}]
      set members [lsort -integer -index 2 $direction $members]
      lappend order {*}[lmap member [lsort -integer -index 0 $direction $members] {lindex $member 1}]
    }

    set net [[$block findBTerm [lindex $inputs $chain]] getNet]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      # QN of an SDFH is the inverse of what it took in, so every stage inverts
      puts $file "$chain\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
      incr position
    }

    # scan_out is tied low in the RTL
    set output [$block findBTerm [lindex $outputs $chain]]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan chain $chain: [llength $order] flops, [expr {[llength $order] % 2 ? "inverting" : "not inverting"}]"
  }
  close $file
}

# Scan enable reaches every flop. Left to the resizer it became a chain of 69 buffers
# across the extract, so the buffers that global placement kept on it are taken out and it
# gets a two-level tree by location: one buffer for the loads in each 10 um square, and
# one for the leaf buffers in each 40 um square.
proc buffer_scan_enable {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set source [[$block findBTerm scan_en] getNet]

  set repeaters {}
  set nets [list $source]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend repeaters [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$repeaters ne {}} {
    remove_buffers {*}$repeaters
  }
  foreach {level size} {leaf 10 trunk 40} {
    set bins [dict create]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [flop_location [$iterm getInst]] x y
        dict lappend bins [list [expr {$x / ($size * $dbu)}] [expr {$y / ($size * $dbu)}]] [list $x $y $iterm]
      }
    }
    set count 0
    dict for {key loads} $bins {
      set name scan_enable_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach load $loads {
        lassign $load load_x load_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "scan enable $level buffers: $count"
  }
}
