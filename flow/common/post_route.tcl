# Repair on the routed database, in the router's own session, so that its second run
# routes only what changed. Read in a session of its own, a routed database is routed
# again from the guides, over its old wires.
source flow/common/ports.tcl
source flow/common/regions.tcl
source flow/common/port_skew.tcl
source flow/common/extract.tcl
source flow/common/route_repair.tcl
set block [ord::get_db_block]

# parasitics of the routed wires, with the resistance of the cuts, for each corner
extract_with_vias $::env(BUILD_DIR)/route_first.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/route_first.spef
}
# The SDC is read once the parasitics are in, since its port budgets count from the
# register nearest the mean clock arrival: picked on the unextracted tree, the top's
# reference for m_group_tready was a register 28.5 ps later at the fast corner than the
# one that sign-off picks, and the flow read hold at u_extract/m_group_tready[5] as
# +3.6 ps where sign-off reads -17.8 ps (top of 2026-12-28 02:02, read at 04:36).
source flow/common/timing.tcl
# Nets that the repair makes or changes are estimated from the placement; the others keep
# their routed parasitics.
est::set_parasitics_src placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# connections and masters before the repair
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# register clock pins, port registers, ports, slew on the routed nets, then slew and
# capacitance, then hold and setup
fix_clock_slew $::env(ROUTE_CLOCK_SLEW)
balance_port_registers BUFx2_ASAP7_75t_SL
set clock_ports [lmap clock [all_clocks] {
  lmap port [get_property $clock sources] {get_name $port}
}]
buffer_open_ports BUFx4f_ASAP7_75t_R [concat {*}$clock_ports]
if {[file exists flow/$::env(LEVEL)/repair.tcl]} {
  source flow/$::env(LEVEL)/repair.tcl
}
fix_routed_slew $::env(ROUTE_SLEW)
# scan_mode is held by case analysis in both modes, and repair_design leaves a constant
# net as it stands; the top's scan_mode net reached the partitions' pins with 564.7 ps of
# slew (sign-off of 2026-12-28 07:38).
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
# Setup is repaired to a margin of the level's own, since the router's second run moves
# what was judged: the extract's repair to +1.0 ps read -7.6 ps at sign-off (route of
# 2026-12-28 10:16, sign-off of 14:35). A stage may add setup-repair options in
# ::post_route_setup_args; the partitions and the top add none. Buffers are not removed:
# on the tile's route of 2026-12-28 16:37 the setup repair removed one, and the
# incremental global route then stopped on signal 11 after the repair.
set setup_args [expr {[info exists ::post_route_setup_args] ? $::post_route_setup_args : {}}]
if {"-skip_buffer_removal" ni $setup_args} {
  lappend setup_args -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 {*}$setup_args
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_slow_clock_pins "clock pins after the repair" $::env(ROUTE_CLOCK_SLEW)

# New and resized cells are legalized with every other cell locked. A resized cell that
# was fixed (a port buffer at its pin) is legalized like them, and fixed again after.
set locked {}
set unfixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {![dict exists $masters $name]} {
    continue
  }
  set same [expr {[lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]}]
  if {$status eq "PLACED" && $same} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {$status in {FIRM LOCKED} && !$same} {
    $inst setPlacementStatus PLACED
    lappend unfixed [list $inst $status]
  }
}
puts "post-route repair: [llength $unfixed] resized fixed cells legalized with the new ones"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $unfixed {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement

# The wires of every net whose pins changed or moved go, and the router lays them again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $masters [$inst getName]]
        || [dict get $masters [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $before $name] || [dict get $before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "post-route repair: $rerouted nets to route again"
global_route -end_incremental
global_connect
