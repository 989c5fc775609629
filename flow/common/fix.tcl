# Fix stage, first session: the route stage's repair once more, on the routed database
# and its extracted wires, then the design written as DEF for the routing session
# (fix_route.tcl). With FIX_REROUTE changed, the wires of the changed nets and of the nets
# at the route stage's last markers are removed and the others kept; with FIX_REROUTE all,
# every signal net's wires are removed.
source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}
read_db $::env(BUILD_DIR)/$::env(FIX_INPUT).odb
set ::clock_tree_built 1

# The repair is the route stage's own (post_route.tcl): the same procedures, margins and
# legalization of the new and resized cells with the others locked. It extracts into
# route_first.spef of the level's folder, which the route stage left there and nothing
# reads afterwards; its incremental global route only marks the changed nets, since the
# routing session routes them from a global route of its own.
# At the top the repair stops inside the incremental global route (GRT-0703, no segment
# at a pin's position, in the route stage of 2026-12-28 16:38, on u_tile3/rd_req_index[7]).
# With FIX_WITHOUT_GRT set, the repair runs with no global route behind it: the routing
# session routes the changed nets from a global route of its own in any case.
if {[info exists ::env(FIX_WITHOUT_GRT)] && $::env(FIX_WITHOUT_GRT)} {
  rename global_route fix_global_route
  proc global_route {args} {
    puts "fix stage: global_route $args left to the routing session"
  }
  source flow/common/post_route.tcl
  rename global_route {}
  rename fix_global_route global_route
} else {
  source flow/common/post_route.tcl
}
source flow/common/held_route.tcl
# FIX_REROUTE: changed (the default) or all
set ::fix_reroute [expr {[info exists ::env(FIX_REROUTE)] ? $::env(FIX_REROUTE) : "changed"}]

# The repair judges its new cells where it puts them, before the legalization with every
# other cell locked moves them to free sites, and does not read timing after that move:
# a clock-slew buffer or a hold buffer that lands some microns away changes the clock
# arrival or the data delay that the repair judged. Where the whole design is routed
# again, the repair's hold and setup repairs run once more on the legalized cells, whose
# nets are estimated again from their new places, and their new cells are legalized
# with every other cell locked.
proc repair_after_legalization {} {
  set block [ord::get_db_block]
  puts "fix stage: timing with the repair's cells legalized"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  # as in post_route.tcl: a resized fixed cell is legalized with the new ones
  set locked {}
  set unfixed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      incr added
      continue
    }
    set same [expr {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]}]
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" && $same} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$status in {FIRM LOCKED} && !$same} {
      $inst setPlacementStatus PLACED
      lappend unfixed [list $inst $status]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach entry $unfixed {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  puts "fix stage: second repair added $added cells"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
if {$::fix_reroute eq "all"} {
  repair_after_legalization
}
if {$::fix_reroute eq "all"} {
  # every signal net is routed again in the routing session, as the first route was
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "fix stage: the wires of all $unrouted routed signal nets removed, to be routed again whole"
} elseif {$::fix_reroute eq "changed"} {
  # the extraction of the repair wrote the wires again without the router's patches
  restore_routed_wires $::env(BUILD_DIR)/$::env(FIX_INPUT).odb
  unroute_marker_nets $::env(BUILD_DIR)/$::env(FIX_MARKERS)
} else {
  error "FIX_REROUTE is '$::fix_reroute', not all or changed"
}
write_def $::env(BUILD_DIR)/fix_in.def
