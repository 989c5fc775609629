# Repair on the routed database (the fix stage, between routing and the final stage)
# The route stage repairs on the parasitics of its first detailed route, and its second
# route then moves what the repair judged. This stage starts from the routed database and
# its extraction with via resistance (fix_rc.tcl), and repairs in one round:
#   1. register clock pins whose slew at the slow corner is over FIX_CLOCK_SLEW ps: a
#      small delay buffer that drives them is sized up, and a cluster of such pins far
#      from its leaf buffer gets a buffer of its own at the cluster;
#   2. what the level's own fix.tcl adds, then port registers that the tree clocks early
#      (balance_port_registers);
#   3. slew on the routed nets (fix_routed_slew), then slew and capacitance by
#      repair_design, with scan_mode free, since the modes hold it by case analysis and
#      repair_design leaves a constant net as it is;
#   4. hold with FIX_HOLD_MARGIN, delay cells at the pins of what it leaves, then setup.
# New and resized cells are legalized with every other cell locked, every signal wire
# goes, and the router lays the level again from a global route with the level's own
# resources.
source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}
source flow/common/ports.tcl
source flow/common/regions.tcl
source flow/common/port_skew.tcl
source flow/common/changes.tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(FIX_INPUT)
set ::clock_tree_built 1
# The parasitics go in ahead of the SDC, whose port budgets count from the register
# nearest the mean clock arrival: chosen on the unextracted clock tree, the top's
# reference for m_group_tready was a register 28.5 ps later at the fast corner than the
# one that sign-off chooses, and the flow read hold at u_extract/m_group_tready[5] as
# +3.6 ps where it is -24.9 ps (top of 2026-12-28 02:02, read at 04:36).
read_spef $build/fix_in.spef
source flow/common/timing.tcl
set block [ord::get_db_block]
# Nets that the repair changes are estimated from the placement; the others keep their
# routed parasitics.
est::set_parasitics_src placement

# register clock pins: the clock pins of flops, latches and macros (clock gates are
# buffers of the tree, not registers)
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc slow_clock_pins {limit} {
  set slow [dict create]
  foreach iterm [register_clock_pins] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict lappend slow [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  return $slow
}

proc report_slow_clock_pins {label limit} {
  set slow [slow_clock_pins $limit]
  set count 0
  set worst 0
  dict for {net pins} $slow {
    foreach entry $pins {
      incr count
      set worst [expr {max($worst, [lindex $entry 1])}]
    }
  }
  puts [format "%s: %d register clock pins over %.0f ps at the slow corner on %d nets, worst %.1f ps" \
    $label $count $limit [dict size $slow] $worst]
  return $slow
}

# Sinks grouped greedily, by distance from the first sink of a group (in um).
proc cluster_sinks {iterms span} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clusters {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= $span * $dbu} {
        lset clusters $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 2}]
}

proc fix_clock_slew {limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sized 0
  set inserted 0
  dict for {net_name pins} [report_slow_clock_pins "clock pins before the repair" $limit] {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    # a delay buffer of the port-register balance, or another small one: one size up
    if {[regexp {^BUFx(2|3)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells BUFx4f_ASAP7_75t_$vt] 0]
      incr sized
      puts "clock slew: $net_name, driver [$driver getName] $master to BUFx4f_ASAP7_75t_$vt"
      continue
    }
    # leaf buffer of the tree: each cluster of slow pins gets a buffer at its centre
    set iterms [lmap entry $pins {lindex $entry 0}]
    foreach cluster [cluster_sinks $iterms 20.0] {
      set xs [lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      set loads [lmap iterm $cluster {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets -of_objects [lindex $loads 0]] \
        -load_pins $loads -location [list $x $y] -buffer_name clock_slew_$inserted \
        -net_name clock_slew_${inserted}_net
      puts [format "clock slew: %s, %d pins behind clock_slew_%d at %.1f %.1f um" $net_name \
        [llength $cluster] $inserted $x $y]
      incr inserted
    }
  }
  puts "clock slew repair: $sized drivers sized up, $inserted cluster buffers"
}

# Slew on the routed nets
# repair_design judges a net on its own wire estimate, from the placement, and so it
# leaves a net whose routed wire detours: on the tile's route of 2026-12-26, it counted
# 49 nets over the slew limit and changed none of them, while the routed parasitics gave
# 159 pins over (747.7 ps on u_macro_array.u_macro0.write_data[49]). Here each signal net
# with a load pin over FIX_SLEW ps at the slow corner, by the routed parasitics, gets a
# stronger driver where its driver is a buffer or an inverter (BUFx12f, INVx11), and
# otherwise a BUFx6f at its driver that takes every load.
proc fix_routed_slew {limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    if {$driver ne ""} {
      lappend pins [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit && $driver ne ""} {
      lappend slow [list $net $driver $loads $worst]
    }
  }
  set sized 0
  set buffered 0
  foreach entry $slow {
    lassign $entry net driver loads worst
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      set stronger [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx11_ASAP7_75t_$vt"}]
      if {$stronger ne $master} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $stronger] 0]
        incr sized
        puts [format "slew: %s %.1f ps, driver %s %s to %s" [$net getName] $worst [$inst getName] $master $stronger]
        continue
      }
    }
    if {$loads eq {}} {
      continue
    }
    lassign [$inst getLocation] x y
    set load_pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets -of_objects [lindex $load_pins 0]] \
      -load_pins $load_pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_buffer_$buffered -net_name slew_buffer_${buffered}_net
    puts [format "slew: %s %.1f ps, %d loads behind slew_buffer_%d at %s" [$net getName] $worst \
      [llength $loads] $buffered [$inst getName]]
    incr buffered
  }
  puts "routed slew repair: [llength $slow] nets over $limit ps, $sized drivers sized up, $buffered buffers"
}

# Hold that repair_timing leaves (RSZ-0064): at the top it left -13.1 ps on
# u_extract/m_group_tready[5] in a trial of this stage (2026-12-28 05:14 to 05:21). Each
# endpoint still under the margin at the fast corner gets delay cells at its pin, one
# BUFx2 a round and four at most; a cell that takes the endpoint's setup slack at the
# slow corner under 5 ps is taken out again, and the endpoint is left.
proc worst_pin_slack {pin delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -to [list $pin] -group_path_count 1] {
    set worst [expr {[$path_end slack] * 1e12}]
  }
  return $worst
}

# The buffer that drives PIN goes, and PIN is driven from the buffer's input again.
proc take_out_buffer {pin} {
  set block [ord::get_db_block]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL"} {
    error "take_out_buffer: no driver instance for [get_full_name $pin]"
  }
  set source [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc mend_hold {margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [$path_end pin]
  }
  set inserted 0
  set left 0
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      incr left
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
      incr left
      continue
    }
    lassign [$iterm getAvgXY] found x y
    for {set round 0} {$round < 4} {incr round} {
      set hold [worst_pin_slack $pin min fast]
      if {$hold eq "" || $hold >= $margin} {
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_mend_$inserted -net_name hold_mend_${inserted}_net
      incr inserted
      set setup [worst_pin_slack $pin max slow]
      if {$setup ne "" && $setup < 5} {
        take_out_buffer $pin
        break
      }
    }
    set hold [worst_pin_slack $pin min fast]
    set setup [worst_pin_slack $pin max slow]
    if {$hold ne "" && $hold < $margin} {
      incr left
    }
    puts [format "hold mend: %s hold %.1f ps (fast), setup %.1f ps (slow)" [get_full_name $pin] $hold $setup]
  }
  puts "hold mend: [llength $pins] endpoints under $margin ps, $inserted delay cells tried, $left still under"
}

puts "before the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# connections, masters and locations before the repair
set record [record_design]

fix_clock_slew $::env(FIX_CLOCK_SLEW)
# a level may add repairs of its own here
if {[file exists flow/$::env(LEVEL)/fix.tcl]} {
  source flow/$::env(LEVEL)/fix.tcl
}
balance_port_registers BUFx2_ASAP7_75t_SL
set clock_ports [concat {*}[lmap clock [all_clocks] {
  lmap port [get_property $clock sources] {get_name $port}
}]]
buffer_open_ports BUFx4f_ASAP7_75t_R $clock_ports
unset_case_analysis [get_ports scan_mode]
fix_routed_slew $::env(FIX_SLEW)
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN)
mend_hold $::env(FIX_HOLD_MARGIN)
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_slow_clock_pins "clock pins after the repair" $::env(FIX_CLOCK_SLEW)

# New and resized cells are legalized with every other cell locked.
legalize_changed $record
set added [expr {[llength [$block getInsts]] - [dict size [lindex $record 1]]}]
puts "fix: $added cells added"

# Every signal wire goes, and the level is routed again from a global route of its own,
# with the level's resources. Routed over their old wires, both partitions' routers
# stopped on a pin that they found no access point for, on nets that the repair had not
# touched (DRT-1231: a return-queue register's SE in the tile, in the first pass, and a
# request register's SE in the extract, in the third). Routed from an incremental global
# route of this session, with the common adjustments only, the tile's router ended its
# eight passes with 658 markers (03:27 to 04:50).
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "fix: the wires of all $cleared routed signal nets taken off"
source flow/common/routing_resources.tcl
set_routing_resources
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $build/fix_congestion.rpt -verbose
global_connect
detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $build/fix.odb
