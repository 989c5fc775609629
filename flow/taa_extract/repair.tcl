# Extract repair after routing, sourced by the route stage's repair (post_route.tcl)
#
# Late landing registers
# The landing registers of the four return paths (g_land[*].data_q) are port registers
# behind a clock gate each, and the tree builder puts each gate behind a leaf buffer at
# the end of a delay chain: ICG, a root buffer and a leaf buffer follow, so the registers
# arrive about 40 to 50 ps after the mean. Sign-off of 2026-12-28 14:35 read 108 of
# 1,160 port registers later than the 47.2 ps that the specification allows, all of them
# landing registers (g_land[3].data_q[19] at 430.8 ps against a mean of 379.6 ps), and the
# path read at the slow corner went clkbuf_leaf_10_clk (36.6 ps, 7.6 and 8.3 ps of wire
# on either side) into g_land[3].u_gate.u_icg. Each gate whose port registers arrive
# more than 40 ps after the mean is moved from its leaf buffer's output to
# that buffer's input, one stage up the tree; a leaf buffer left without a load goes.
set gate_advance_late 40

proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $inst
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc advance_late_gates {late_limit} {
  set block [ord::get_db_block]
  set clock_ports [concat {*}[lmap clock [all_clocks] {lmap port [get_property $clock sources] {get_name $port}}]]
  set held [concat $clock_ports scan_en scan_mode]
  set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] in $held || [$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  set port_flop_names [dict create]
  foreach flop [port_flops $ports 4] {
    dict set port_flop_names [$flop getName] 1
  }
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set moved 0
  dict for {clock pins} $arrivals {
    set times {}
    set by_name [dict create]
    dict for {pin corners} $pins {
      lappend times [tcl::mathfunc::max {*}[dict values $corners]]
      dict set by_name [sta::get_full_name $pin] $pin
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach gate [$block getInsts] {
      if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
        continue
      }
      set late 0
      set worst -1e9
      foreach sink [gated_sinks $gate] {
        if {![dict exists $port_flop_names [$sink getName]]} {
          continue
        }
        set name "[string map {\\ {}} [$sink getName]]/CLK"
        if {![dict exists $by_name $name]} {
          continue
        }
        set arrival [tcl::mathfunc::max {*}[dict values [dict get $pins [dict get $by_name $name]]]]
        set excess [expr {($arrival - $mean) * 1e12}]
        set worst [expr {max($worst, $excess)}]
        if {$excess > $late_limit} {
          incr late
        }
      }
      if {$late == 0} {
        continue
      }
      set clock_iterm [$gate findITerm CLK]
      set leaf_net [$clock_iterm getNet]
      if {$leaf_net eq "NULL"} {
        continue
      }
      set leaf ""
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        puts [format "late gate %s: %d port registers over %.0f ps, driven by no buffer, left" \
          [$gate getName] $late $late_limit]
        continue
      }
      set upper_net [[$leaf findITerm A] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $upper_net
      set loads [llength [lmap iterm [$leaf_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      puts [format "late gate %s: %d port registers over %.0f ps (worst %.1f ps after a mean of %.1f ps), moved from %s to %s%s" \
        [$gate getName] $late $late_limit $worst [expr {$mean * 1e12}] [$leaf_net getName] [$upper_net getName] \
        [expr {$loads == 0 ? ", its leaf buffer [$leaf getName] goes" : ""}]]
      if {$loads == 0} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
      }
      incr moved
    }
  }
  puts "late gates moved up the tree: $moved"
}

# port registers against the mean once the gates have moved, as the repair's log reads
proc report_port_register_spread {} {
  set block [ord::get_db_block]
  set clock_ports [concat {*}[lmap clock [all_clocks] {lmap port [get_property $clock sources] {get_name $port}}]]
  set held [concat $clock_ports scan_en scan_mode]
  set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] in $held || [$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $arrivals {
    set times {}
    set by_name [dict create]
    dict for {pin corners} $pins {
      lappend times [tcl::mathfunc::max {*}[dict values $corners]]
      dict set by_name [sta::get_full_name $pin] $pin
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set excesses {}
    foreach flop [port_flops $ports 4] {
      set name "[string map {\\ {}} [$flop getName]]/CLK"
      if {[dict exists $by_name $name]} {
        set arrival [tcl::mathfunc::max {*}[dict values [dict get $pins [dict get $by_name $name]]]]
        lappend excesses [expr {($arrival - $mean) * 1e12}]
      }
    }
    puts [format "port registers of %s after the gates moved: %d, mean %.1f ps, from %.1f to %+.1f ps of it" \
      $clock [llength $excesses] [expr {$mean * 1e12}] [tcl::mathfunc::min {*}$excesses] [tcl::mathfunc::max {*}$excesses]]
  }
}

advance_late_gates $gate_advance_late
report_port_register_spread
# the nets that took the gates carry more wire: their register pins are read again
fix_clock_slew $::env(ROUTE_CLOCK_SLEW)

# Port budgets from the moved tree
# The SDC sets each port's budget from the register nearest the mean clock arrival
# (at_mean_arrival), picked when post_route.tcl read it, before the gates above moved.
# Sign-off picks it on the final tree, so on the route of 2026-12-29 22:05 the repair to
# 8 ps left +2.0 ps of hold at the final stage and -4.6 ps at sign-off, on an input port
# path (ret_data[153], sign-off of 2026-12-30 01:56). The SDC is read again here, so that
# the hold and setup repairs below judge the port paths from the register that the moved
# tree puts nearest the mean.
foreach key [array names ::clock_arrival::chosen] {
  puts "port budgets before the gates moved: $key"
}
array unset ::clock_arrival::chosen
source flow/common/timing.tcl
foreach key [array names ::clock_arrival::chosen] {
  puts "port budgets after the gates moved: $key"
}
