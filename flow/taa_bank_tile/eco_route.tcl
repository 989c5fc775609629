# Second stage of the late change: the placed patch of the first stage, routed again in
# full with the tile's own global route, repaired on the routed wires, routed again where
# the repair changed it, then filled, written and extracted.
package require json
source flow/common/libraries.tcl
source flow/common/cell_counts.tcl
source flow/common/reports.tcl

# ECO_REUSE_GRT = 1 starts from the global route that an earlier run of this stage wrote
# for the same placed database, and only lays the base's guides in again.
set reuse_grt [expr {[info exists ::env(ECO_REUSE_GRT)] && $::env(ECO_REUSE_GRT) eq "1"}]
# ECO_PHASE splits the stage into sessions (flow/eco.mk): 'route' ends with the routed
# database (eco_route.odb); 'repair' repairs it with no global route behind it and writes
# the DEF for the held route of the changed nets (flow/common/fix_route.tcl, run by
# fix_rounds.sh); 'finish' fills and writes the held route's database (fix.odb). In one
# session, the route of what the repair changed stopped on signal 11 in the router's pin
# access inside global_route -end_incremental (2026-12-31 06:2x), as the extract's second
# route did. 'all', the default, runs the stage in one session as before.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "all"}]
if {$phase ni {all route repair finish}} {
  error "eco: unknown ECO_PHASE $phase"
}
if {$phase eq "repair"} {
  read_db $::env(BUILD_DIR)/eco_route.odb
} elseif {$phase eq "finish"} {
  read_db $::env(BUILD_DIR)/fix.odb
} else {
  read_db $::env(BUILD_DIR)/[expr {$reuse_grt ? "eco_grt.odb" : "placed.odb"}]
}
set ::clock_tree_built 1
source flow/common/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set build $::env(BUILD_DIR)
source flow/taa_bank_tile/eco_procs.tcl
source $build/placed_state.tcl

set file [open $build/patch.json]
set patch [json::json2dict [read $file]]
close $file
set new_insts [lmap name $new_inst_names {$block findInst $name}]
set ::register_insts [register_names]
set eco_pins [endpoint_pins [dict get $patch changed]]
foreach name $new_flop_names {
  lappend eco_pins [sta::find_pin $name/SI]
}


if {$phase in {all route}} {
if {!$reuse_grt} {
  save_clock_guides $build/clock_guides.tcl $new_insts

  # wires of every signal net, the changed ones among them
  # Read in a session of its own, a routed database is routed again from the guides over
  # its old wires (880,220 violations at 30% of the first pass on the extract), so every
  # signal wire goes and the router lays the tile again around the unchanged placement.
  set rerouted 0
  set empty {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[net_pins $net] eq {}} {
      lappend empty $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  # Every wire goes, so the global route is the tile's own, with its layer adjustments and
  # rounds. Five incremental rounds with the default adjustments left the router 98,412
  # markers after its first pass and 79,034 after its second.
  puts "eco: $rerouted nets to route again"
  # nets that lost every pin
  foreach net $empty {
    odb::dbNet_destroy $net
  }
  puts "eco: [llength $empty] empty nets removed"
  # The tree's root nets carry a double-spacing rule, which the tile's own global route
  # takes off before routing.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M6 0.05
  set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$::env(GRT_ARGS) \
    -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt -verbose
}
restore_base_guides $build/clock_guides.tcl
write_db $build/eco_grt.odb
if {[info exists ::env(ECO_GRT_ONLY)] && $::env(ECO_GRT_ONLY) eq "1"} {
  puts "eco: stopped after global route, as ECO_GRT_ONLY asks"
  exit
}

global_connect

route_eco eco_route $new_insts
check_antennas
write_db $build/eco_route.odb
}
if {$phase eq "route"} {
  puts "eco: routed database written, the repair follows in a session of its own"
  exit
}

# repair on the routed wires
# The fresh global route lengthens nets that the base had routed short: in the first
# signed-off route of the change, the read-macro select of the return queues (a BUFx6f
# with 42 loads) carried 65 fF and 425 ps of wire delay, and setup missed by 334.4 ps.
# The repair runs in the router's own session, as in the partitions' route stage, so
# that the second route lays only what changed. Buffer removal stays off, since a removed
# base cell fails the frozen placement, and pin swaps stay off (ODB-0372 on a patched
# cell). A base cell that the repair resized may be moved by the legalizer, and is then
# listed among the frozen check's exceptions.
if {$phase eq "repair"} {
  # the repair as the fix stage's (fix.tcl with FIX_WITHOUT_GRT): no global route behind
  # it, the held nets' wires taken back from the routed database, the DEF for the held route
  set eco_before_repair [llength [$block getInsts]]
  set ::post_route_setup_args {-skip_pin_swap -skip_buffer_removal}
  rename global_route eco_global_route
  proc global_route {args} {
    puts "eco: global_route $args left to the routing session"
  }
  source flow/common/post_route.tcl
  rename global_route {}
  rename eco_global_route global_route
  puts "eco: the repair added [expr {[llength [$block getInsts]] - $eco_before_repair}] cells"
  write_moved_base_cells $build/repair_moved.txt $base_insts
  source flow/common/held_route.tcl
  restore_routed_wires $build/eco_route.odb
  unroute_marker_nets $build/eco_route_drc.rpt
  write_def $build/fix_in.def
  puts "eco: repaired design written for the held route"
  exit
} elseif {$phase eq "all"} {
  set eco_before_repair [llength [$block getInsts]]
  set ::post_route_setup_args {-skip_pin_swap -skip_buffer_removal}
  source flow/common/post_route.tcl
  puts "eco: the repair added [expr {[llength [$block getInsts]] - $eco_before_repair}] cells"
  write_moved_base_cells $build/repair_moved.txt $base_insts
  route_eco eco_repair $new_insts
  check_antennas
  write_db $build/eco_repair.odb
}

# cells added and removed against the base
set added 0
set current [dict create]
foreach inst [$block getInsts] {
  dict set current [$inst getName] 1
  if {![dict exists $base_insts [$inst getName]]} {
    incr added
  }
}
set gone 0
dict for {name value} $base_insts {
  if {![dict exists $current $name] && ![regexp {^(FILLER|DECAP)} [lindex $value 0]]} {
    incr gone
  }
}
puts "eco cells: $added added, $gone removed"

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ::register_insts [register_names]
set after_paths [report_changed_paths final $eco_pins]
puts [format "eco changed paths: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  [lindex $before_paths 0] [lindex $after_paths 0] [lindex $before_paths 1] [lindex $after_paths 1]]
report_checks -path_delay max -corner slow -to $eco_pins -group_path_count 10 -format end -digits 1
report_checks -path_delay min -corner fast -to $eco_pins -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -to $eco_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/eco_setup.rpt
report_checks -path_delay min -corner fast -to $eco_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/eco_hold.rpt
write_scan_chains $build/scan_chains.txt
save_layout_image $build/final.png
