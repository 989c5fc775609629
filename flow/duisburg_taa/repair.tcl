# reset delay for shift
# In shift the reset synchronizers are bypassed, and rst_n and reg_rst_n reach their
# loads as tester inputs on clk and reg_clk. The functional SDC has no hold check from
# these pins, so the repair cannot see the paths, and hold cells go ahead of the loads
# here.
# - reg_rst_n: removal failed by 46.5 ps at FF into the register synchronizer; three
#   HB4xp67 took it to +81.4 ps (signoff run of 2026-12-26 21:07 to 22:38).
# - rst_n: removal into u_core_sync failed by 150.0 ps at FF and hold into the reset
#   station by 108.9 ps (same run). Its loads hang on the top's late clock branch, about
#   160 ps after the reference register of the input budget. Three HB4xp67 gave 128 ps at
#   FF on reg_rst_n, so five give about 210 ps, and at SS about 550 ps of the 943 ps that
#   the functional SDC allows from the pin.
proc delay_reset_port {port stages} {
  set block [ord::get_db_block]
  set reset_net [[$block findBTerm $port] getNet]
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set reset_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set reset_loads [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver_box [[lindex [lmap iterm [$reset_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set prefix [expr {$port eq "reg_rst_n" ? "reset_delay" : "${port}_delay"}]
  # the fix stage runs this repair again on the routed database, which has them
  if {[$block findInst ${prefix}_0] ne "NULL"} {
    puts "$port: hold buffers ${prefix}_* already in place"
    return
  }
  set source $reset_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master ${prefix}_$stage]
    set net [odb::dbNet_create $block ${prefix}_${stage}_net]
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $net
    $delay setLocation [$driver_box xMin] [$driver_box yMin]
    $delay setPlacementStatus PLACED
    set source $net
  }
  foreach iterm $reset_loads {
    $iterm disconnect
    $iterm connect $source
  }
  puts "$port: [llength $reset_loads] loads behind $stages hold buffers"
}

delay_reset_port reg_rst_n 3
delay_reset_port rst_n 5

# repeater chains that the global route took out of the south channel
source flow/duisburg_taa/detours.tcl
relay_detours 145.0 40.0 80.0 BUFx16f_ASAP7_75t_SL

# long-wire repeaters of at least BUFx4
# After the first detailed route, the repair reads the routed wires' parasitics, but the
# nets that it cuts get only estimates (EST-0027), so it took BUFx2 cells for repeaters
# on long wires in the south channel and the north band. On the request station's paths
# into the tiles, three such BUFx2 drove 35.8 to 55.0 fF at 198 to 367 ps of slew, and the
# stage after each took 133 to 263 ps (sign-off of 2026-12-27 18:29 to 19:42, the paths
# into u_tile0/rd_req_index[82] and u_tile1/rd_req_valid[4]). The design repair runs here
# first with BUFx2 and BUFx3 barred; the hold and setup repair that follow may use them.
set small_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $small_buffers
repair_design
unset_dont_use $small_buffers

# port registers reached through logic
# balance_port_registers (post_route.tcl) finds a port's registers through buffers and
# inverters only. At the top, 17 descriptor-queue registers are reached from the
# descriptor ports through logic, and sign-off read them up to 90.8 ps early against the
# mean at the slow corner (u_desc_queue.parts_held_q[3] at 442.8 ps against 533.6 ps,
# sign-off of 2026-12-28 07:38 to 08:34). Here every register in the fan-out of an input
# port or the fan-in of an output port, through any logic, that the tree clocks more than
# 30 ps before the mean gets delay buffers on its clock pin, as balance_port_registers
# gives them. The clock, scan and reset ports are left out: scan_en and scan_mode are
# held in both modes, and the reset ports reach their loads through synchronizers.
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
    dict for {key loads} $early {
      lassign $key net_name stages
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -buffer_name logic_port_skew_$inserted -net_name logic_port_skew_${inserted}_net
        incr inserted
      }
    }
    puts [format "port registers through logic of %s: %d found, mean %.1f ps, %d early ones on %d leaf nets" \
      $clock $found [expr {$mean * 1e12}] [tcl::mathop::+ 0 {*}[lmap loads [dict values $early] {llength $loads}]] \
      [dict size $early]]
  }
  puts "port registers through logic: $inserted delay buffers"
}

balance_logic_port_registers $::env(TRUNK_DELAY_CELL)
