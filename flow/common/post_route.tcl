# Repair on the routed database, in the router's own session, so that its second run
# routes only what changed. Read in a session of its own, a routed database is routed
# again from the guides, over its old wires.
source flow/common/ports.tcl
source flow/common/regions.tcl
source flow/common/port_skew.tcl
set block [ord::get_db_block]

# parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route_first.spef
read_spef $::env(BUILD_DIR)/route_first.spef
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

# port registers, ports, then slew and capacitance, then hold and setup
balance_port_registers BUFx2_ASAP7_75t_SL
set clock_ports [lmap clock [all_clocks] {
  lmap port [get_property $clock sources] {get_name $port}
}]
buffer_open_ports BUFx4f_ASAP7_75t_R [concat {*}$clock_ports]
if {[file exists flow/$::env(LEVEL)/repair.tcl]} {
  source flow/$::env(LEVEL)/repair.tcl
}
# A stage may add setup-repair options in ::post_route_setup_args; the partitions and the
# top add none.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -repair_tns 100 {*}[expr {[info exists ::post_route_setup_args] ? $::post_route_setup_args : {}}]

# New and resized cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
