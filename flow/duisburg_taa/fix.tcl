# The top's own part of the fix stage: port registers reached through logic
# balance_port_registers finds a port's registers through buffers and inverters only. At
# the top, 17 descriptor-queue registers are reached from the descriptor ports through
# logic, and sign-off read them up to 90.8 ps early against the mean at the slow corner
# (u_desc_queue.parts_held_q[3] at 442.8 ps against 533.6 ps, sign-off of 2026-12-28
# 00:48 to 02:02). Here every register in the fan-out of an input port or the fan-in of an
# output port, through any logic, that the tree clocks more than 30 ps before the mean
# gets delay buffers on its clock pin, as balance_port_registers gives them. The clock,
# scan and reset ports are left out: scan_en and scan_mode are held in both modes, and
# the reset ports reach their loads through synchronizers.
proc logic_port_registers {} {
  set skipped [concat {*}[lmap clock [all_clocks] {lmap port [get_property $clock sources] {get_name $port}}]]
  lappend skipped scan_en scan_mode rst_n reg_rst_n
  set registers [dict create]
  foreach port [all_inputs] {
    if {[get_name $port] in $skipped} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
      if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set registers [get_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
      if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set registers [get_name $cell] 1
      }
    }
  }
  return [dict keys $registers]
}

proc balance_logic_port_registers {delay_cell} {
  set registers [logic_port_registers]
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set inserted 0
  dict for {clock pins} $arrivals {
    set times {}
    set by_name [dict create]
    dict for {pin corners} $pins {
      lappend times [tcl::mathfunc::max {*}[dict values $corners]]
      dict set by_name [sta::get_full_name $pin] $pin
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [dict create]
    set found 0
    foreach register $registers {
      set name $register/CLK
      if {![dict exists $by_name $name]} {
        continue
      }
      incr found
      set pin [dict get $by_name $name]
      set lack [expr {($mean - [tcl::mathfunc::max {*}[dict values [dict get $pins $pin]]]) * 1e12}]
      if {$lack > 30} {
        set stages [expr {min(3, max(1, round($lack / 25)))}]
        dict lappend early [list [get_name [get_nets -of_objects $pin]] $stages] $pin
      }
    }
    incr inserted [insert_clock_delays $early $delay_cell logic_port_skew $inserted]
    puts [format "port registers through logic of %s: %d found, mean %.1f ps, %d early ones on %d leaf nets" \
      $clock $found [expr {$mean * 1e12}] [tcl::mathop::+ 0 {*}[lmap loads [dict values $early] {llength $loads}]] \
      [dict size $early]]
  }
  puts "port registers through logic: $inserted delay buffers"
}

balance_logic_port_registers $::env(TRUNK_DELAY_CELL)
