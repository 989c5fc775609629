# port registers to the mean
# Sign-off holds the registers on port paths within 47.2 ps of the mean arrival at every
# corner, and the port budgets count from that mean. On the routed database, a port
# register that the tree clocks more than 30 ps early gets delay buffers on its clock
# pin, leaf net by leaf net, one BUFx2 for about each 25 ps that it lacks. Late ones are
# only reported. Port registers are searched through PORT_REGISTER_DEPTH nets from the
# port where a level sets it, else four.
proc balance_port_registers {delay_cell} {
  set block [ord::get_db_block]
  set clock_ports [concat {*}[lmap clock [all_clocks] {lmap port [get_property $clock sources] {get_name $port}}]]
  # scan_en and scan_mode are held in func, and scan_en reaches every flop
  set held [concat $clock_ports scan_en scan_mode]
  set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] in $held || [$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set inserted 0
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      lappend times [tcl::mathfunc::max {*}[dict values $corners]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set by_name [dict create]
    dict for {pin corners} $pins {
      dict set by_name [sta::get_full_name $pin] $pin
    }
    set early [dict create]
    set late 0
    set late_flops {}
    set depth [expr {[info exists ::env(PORT_REGISTER_DEPTH)] ? $::env(PORT_REGISTER_DEPTH) : 4}]
    foreach flop [port_flops $ports $depth] {
      set name "[string map {\\ {}} [$flop getName]]/CLK"
      if {![dict exists $by_name $name]} {
        continue
      }
      set pin [dict get $by_name $name]
      set arrival [tcl::mathfunc::max {*}[dict values [dict get $pins $pin]]]
      set lack [expr {($mean - $arrival) * 1e12}]
      if {$lack > 30} {
        set stages [expr {min(3, max(1, round($lack / 25)))}]
        dict lappend early [list [[[$flop findITerm CLK] getNet] getName] $stages] $pin
      } elseif {$lack < -40} {
        incr late
        lappend late_flops [list $flop [expr {-$lack}]]
      }
    }
    dict for {key loads} $early {
      lassign $key net_name stages
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -buffer_name port_skew_${inserted} -net_name port_skew_${inserted}_net
        incr inserted
      }
    }
    puts [format "port registers of %s: mean %.1f ps, %d early ones on %d leaf nets, %d later than 40 ps" \
      $clock [expr {$mean * 1e12}] [tcl::mathop::+ 0 {*}[lmap loads [dict values $early] {llength $loads}]] \
      [dict size $early] $late]
    advance_late_registers $late_flops
  }
  puts "port register delay buffers: $inserted"
}

# A port register more than 40 ps after the mean is moved one stage up the tree: its clock
# pin goes from its leaf net to the input net of the buffer that drives it. The tile's
# sign-off of 2026-12-28 21:20 read g_reader[3].u_return_queue.g_slot[2].data_q[61] at
# 333.1 ps against a mean of 280.3 ps, over the 47.2 ps that the specification allows,
# and delaying the early registers cannot help a late one.
proc advance_late_registers {late_flops} {
  set moved 0
  foreach entry $late_flops {
    lassign $entry flop excess
    set clock_iterm [$flop findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "late port register %s: %.1f ps after the mean, driven by no buffer, left" [$flop getName] $excess]
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $upper_net
    set loads [llength [lmap iterm [$leaf_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    puts [format "late port register %s: %.1f ps after the mean, moved from %s to %s%s" [$flop getName] \
      $excess [$leaf_net getName] [$upper_net getName] \
      [expr {$loads == 0 ? ", its leaf buffer [$leaf getName] goes" : ""}]]
    if {$loads == 0} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    incr moved
  }
  puts "late port registers moved up the tree: $moved"
}
