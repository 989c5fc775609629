# Fix stage, first session: the route stage's repair once more, on the routed database
# and its extracted wires, then the design written as DEF for the routing session
# (fix_route.tcl), with the wires of the changed nets and of the nets at the route
# stage's last markers removed.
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
# the extraction of the repair wrote the wires again without the router's patches
restore_routed_wires $::env(BUILD_DIR)/$::env(FIX_INPUT).odb
unroute_marker_nets $::env(BUILD_DIR)/$::env(FIX_MARKERS)
write_def $::env(BUILD_DIR)/fix_in.def
