source flow/common/libraries.tcl
source flow/duisburg_taa/views.tcl
source flow/common/cell_counts.tcl
source flow/common/reports.tcl
source flow/common/regions.tcl
source /opt/signoff/sdc.tcl

read_db $::env(BUILD_DIR)/place.odb
source flow/common/timing.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# partition clock pins off the tree
# The partitions are fed by a trunk of their own below, so that the tree builder balances
# only the top's registers and clock gates.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# tree of the top's own registers
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -repair_clock_nets

# partition trunk
# A driver beside each partition's clock pin, all fed from one buffer at the clk port. The
# long wires between them are then buffered by repair_clock_nets.
set trunk_cell [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set trunk_net [odb::dbNet_create $block partition_clk]
$trunk_net setSigType CLOCK
set root [odb::dbInst_create $block $trunk_cell partition_clock_root]
$root setLocation $port_x [expr {$port_y - 4 * $dbu}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net
foreach iterm $partition_pins {
  set partition [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver [odb::dbInst_create $block $trunk_cell partition_clock_$partition]
  set net [odb::dbNet_create $block partition_clk_$partition]
  $net setSigType CLOCK
  $driver setLocation $pin_x [expr {$pin_y + 2 * $dbu}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $trunk_net
  [$driver findITerm Y] connect $net
  $iterm connect $net
}
repair_clock_nets -max_wire_length 80
global_connect

# Legalize before any arrival is measured. Taken after repair_timing's legalization, the
# gated branches came out 35 to 55 ps earlier and the ungated tree 6 ps later than the
# balancing steps below had measured them.
detailed_placement

# latencies with the tree
set ::clock_tree_built 1
source flow/common/timing.tcl
estimate_parasitics -placement

# port registers balanced by leaf net
# The tree builder puts the registers that no clock gate drives on a tree of their own and
# pads its root with delay buffers to match the gated branches. The long-wire repair then
# adds repeaters to some of its leaves only, so that tree spreads over 140 ps and the reset
# synchronizers came 60 ps after the mean. Routing makes that tree later still, so the window
# is tighter than the 47 ps limit, at both corners: the nearest delay buffer above a port
# register more than 15 ps late is taken out, one a round, and the leaf net of a port
# register more than 20 ps early gets one more sink buffer ahead of its registers.
proc balance_port_leaves {clock_name port_registers cell_name} {
  set block [ord::get_db_block]
  set removed 0
  set inserted 0
  for {set round 1} {$round <= 20} {incr round} {
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name]
    set leaves [dict create]
    set totals {slow 0.0 fast 0.0}
    dict for {pin corners} $pins {
      foreach corner {slow fast} {
        dict set totals $corner [expr {[dict get $totals $corner] + [dict get $corners $corner] * 1e12}]
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $port_registers [$inst getName]]} {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $pin $corners]
      }
    }

    set late {}
    set early {}
    dict for {name sinks} $leaves {
      set offsets {}
      foreach corner {slow fast} {
        set mean [expr {[dict get $totals $corner] / [dict size $pins]}]
        foreach sink $sinks {
          lappend offsets [expr {[dict get [lindex $sink 1] $corner] * 1e12 - $mean}]
        }
      }
      if {[tcl::mathfunc::max {*}$offsets] > 15.0} {
        set delay [upstream_delay_buffer [$block findNet $name]]
        if {$delay ne "NULL" && [$delay getName] ni $late} {
          lappend late [$delay getName]
        }
      } elseif {[tcl::mathfunc::min {*}$offsets] < -20.0} {
        lappend early [lindex $sinks 0 0]
      }
    }
    if {$late ne {}} {
      foreach name $late {
        remove_delay_buffer [$block findInst $name]
        incr removed
      }
    } elseif {$early ne {}} {
      foreach pin $early {
        # only the leaf's register clock pins go behind the buffer, not a clock gate on it
        set net [get_nets -of_objects $pin]
        set register_pins {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if {[is_flop [sta::sta_to_db_inst [$load instance]]]} {
            lappend register_pins $load
          }
        }
        insert_buffer -buffer_cell $cell_name -net $net -load_pins $register_pins \
          -buffer_name ${clock_name}_port_delay_$inserted -net_name ${clock_name}_port_delayed_$inserted
        incr inserted
      }
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers taken out, %d port leaf buffers, mean register arrival %.1f ps at the slow corner" \
    $clock_name $removed $inserted [mean_clock_arrival $clock_name slow]]
}

proc upstream_delay_buffer {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return NULL
    }
    if {[string match delaybuf_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return NULL
}

proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set held [concat clk reg_clk scan_en scan_mode]
set ports [lmap bterm [$block getBTerms] {
  expr {[$bterm getName] in $held || [$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
# Port registers are searched through any number of repeaters, since port_flops stops
# after four nets and misses half of the register block's read data.
set port_registers [dict create]
foreach port $ports {
  set bterm [$block findBTerm $port]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$input != [$iterm isInputSignal] || [dict exists $port_registers [$inst getName]]} {
          continue
        }
        if {[is_flop $inst]} {
          dict set port_registers [$inst getName] 1
        } elseif {[is_repeater $inst]} {
          set onward [$inst findITerm [expr {$input ? "Y" : "A"}]]
          if {$onward ne "NULL" && [$onward getNet] ne "NULL" && [$onward getNet] ne $net} {
            lappend next [$onward getNet]
          }
        }
      }
    }
    set nets $next
  }
}
# Only clk: at the tree stage the step took clk's worst port register from +60.5 to
# -12.9 ps at SS, and reg_clk's from -58.7 to +67.1 ps, while reg_clk's port skew passes
# at sign-off without it (sign-off of 2026-12-27 12:32 to 13:48).
balance_port_leaves clk $port_registers [lindex $::env(CTS_BUFFERS) 0]

# request station's clock gates without padding
# The request station's registers launch the top's worst paths, 100 to 300 um along the
# south channel into the tiles' request registers. The tree builder pads the branches of
# its eight clock gates with up to three latency delay buffers to meet the latest gated
# branch, and at global route its registers were clocked at 676 ps against the tiles'
# 505 ps (cts.odb and global route of 2026-12-27, 14:47 and 15:15). Every delay buffer
# between the root and those gates is taken out. Their paths in, from the extract's
# readers, had 427.6 ps to spare at placement.
set unpadded {}
for {set round 0} {$round < 10} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match {u_request_station.g_reader*u_icg} [$inst getName]]} {
      continue
    }
    set delay [upstream_delay_buffer [[$inst findITerm CLK] getNet]]
    if {$delay ne "NULL" && [$delay getName] ni $found} {
      lappend found [$delay getName]
    }
  }
  if {$found eq {}} {
    break
  }
  foreach name $found {
    remove_delay_buffer [$block findInst $name]
    lappend unpadded $name
  }
}
estimate_parasitics -placement
puts "request station gates: [llength $unpadded] delay buffers taken out ([join $unpadded {, }])"

# register arrival of each partition: the clock pin's arrival in the top, plus the mean
# register arrival inside the partition that its view's latency file gives
proc partition_arrivals {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set views [dict get {taa_bank_tile TILE_VIEWS taa_extract EXTRACT_VIEWS} $master]
    set file [open $::env($views)/${master}_$corner.latency]
    set inside [dict get [read $file] clk]
    close $file
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrivals_here [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals_here clk $corner]} {
      error "no $corner clock arrival at [$inst getName]/clk: $arrivals_here"
    }
    set outside [sta::time_sta_ui [dict get $arrivals_here clk $corner]]
    puts [format "%-10s %-5s clock pin %6.1f ps, registers %6.1f ps" [$inst getName] $corner $outside [expr {$outside + $inside}]]
    dict set arrivals [$inst getName] [expr {$outside + $inside}]
  }
  return $arrivals
}

proc partition_register_arrival {corner} {
  set arrivals [dict values [partition_arrivals $corner]]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# partitions balanced
# The partitions' trees and their distances from the clk port differ, so their registers
# would be clocked up to 150 ps apart. Buffers ahead of each partition's driver bring its
# registers within 8 ps of the latest partition's at the slow corner. The target is taken
# once, since a partition that passes it would otherwise raise it for the others.
proc balance_partitions {cell_name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $cell_name]
  set latest [tcl::mathfunc::max {*}[dict values [partition_arrivals slow]]]
  for {set round 1} {$round <= 40} {incr round} {
    set arrivals [partition_arrivals slow]
    set added 0
    dict for {name arrival} $arrivals {
      if {$arrival >= $latest - 8.0} {
        continue
      }
      set driver [$block findInst partition_clock_$name]
      set input [[$driver findITerm A] getNet]
      set buffer [odb::dbInst_create $block $cell partition_delay_${name}_$round]
      set net [odb::dbNet_create $block partition_delayed_${name}_$round]
      $net setSigType CLOCK
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      [$driver findITerm A] disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$driver findITerm A] connect $net
      incr added
    }
    if {!$added} {
      puts "partitions balanced after [expr {$round - 1}] rounds of delay buffers"
      return
    }
    estimate_parasitics -placement
  }
  error "partitions not balanced within 8 ps after 40 rounds"
}

balance_partitions $::env(TRUNK_DELAY_CELL)

# top registers delayed to the partitions' registers
# A chain of buffers ahead of each of the top's trees (clk and reg_clk) moves the top's mean
# register arrival onto the partitions' at the slow corner. Buffers scale with the corner
# like the partitions' own trees, so the fast corner follows. The target is taken again at
# every stage: the chain's first buffer unloads the clk port, whose driver then reaches the
# partition trunk some 30 ps sooner.
proc delay_tree {clock_name target_script cell_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_name]
  set port_net [$port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match partition_clock_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  lassign [$port getFirstPinLocation] found x y
  set cell [[ord::get_db] findMaster $cell_name]
  set previous $port_net
  set stages 0
  while {[mean_clock_arrival $clock_name slow] < [set target [uplevel #0 $target_script]] - 8.0 && $stages < 40} {
    incr stages
    set buffer [odb::dbInst_create $block $cell ${clock_name}_delay_$stages]
    set net [odb::dbNet_create $block ${clock_name}_delayed_$stages]
    $net setSigType CLOCK
    $buffer setLocation $x [expr {$y - 6000}]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set previous $net
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay stages, mean register arrival %.1f ps against %.1f ps at the slow corner" \
    $clock_name $stages [mean_clock_arrival $clock_name slow] $target]
}

delay_tree clk {partition_register_arrival slow} $::env(TRUNK_DELAY_CELL)
delay_tree reg_clk {mean_clock_arrival clk slow} $::env(TRUNK_DELAY_CELL)
global_connect

# buffers out of the south strip
# The tree builder placed a branch buffer and its load between sinks in the south channel,
# over the extract, and legalization took them down into the strip below it. That branch
# then crossed the extract twice and took 349 ps at global route
# (clknet_2_2_0_clk_regs), and a repair buffer on the extract's reset did the same. Tree
# cells below the extract, and buffers with no other pin in the strip or on the extract's
# south edge, go to the channel above it.
set extract_box [[$block findInst u_extract] getBBox]
set channel_y [expr {[$extract_box yMax] + 2 * $dbu}]
set lifted 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$y >= [$extract_box yMin] || [$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock 0
  set below 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [lindex [$other getAvgXY] 2] < [$extract_box yMin] + $dbu} {
        set below 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set below 1
    }
  }
  if {$clock || !$below} {
    $inst setLocation $x $channel_y
    incr lifted
  }
}
puts "buffers lifted from the south strip: $lifted"

# the SDC again, its port budgets from the delayed registers
source flow/common/timing.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s: partition registers %.1f ps, top clk registers %.1f ps, reg_clk registers %.1f ps" $corner \
    [partition_register_arrival $corner] [mean_clock_arrival clk $corner] [mean_clock_arrival reg_clk $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cell_mix
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_limiting_paths 10
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
write_db $::env(BUILD_DIR)/cts.odb
