# Repairs that read the routed parasitics, for the repair inside the route stage
# (post_route.tcl). repair_design judges a net on its own wire estimate from the
# placement, so it leaves a routed net that detours and the clock nets, which it never
# buffers: on the tile's route of 2026-12-26 it counted 49 nets over the slew limit and
# changed none of them, while the routed parasitics gave 159 pins over (747.7 ps on
# u_macro_array.u_macro0.write_data[49]), and the tile's write-queue leaf nets gave its
# registers 394.6 ps of clock slew (sign-off of 2026-12-28 06:30). The procedures below
# take the slews from the timer, which has the routed parasitics by then.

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
# Each signal net with a pin over LIMIT ps at the slow corner, by the routed parasitics,
# gets a stronger driver where its driver is a buffer or an inverter (BUFx12f, INVx11),
# and otherwise a BUFx6f at its driver that takes every load.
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

