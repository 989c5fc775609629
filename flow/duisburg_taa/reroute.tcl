# Channel nets routed out of the south channel, routed again along it
# The global route after the repair at the global-route stage can still lay a net whose
# pins all stand in the south channel over a tile and back (tile_req_index[44] in the
# route of 2026-12-27 21:49: from x 282 um up to the north band, west to x 134 um and
# back east to x 170 um, 112.7 fF, 571.6 ps on the request path into tile 0). This stage
# works on the routed database: each such net loses its wires and gets a BUFx16f every
# 40 um from its driver towards its far loads, the new cells are legalized with every
# other cell locked, and the changed nets are routed again.
source flow/common/libraries.tcl
source flow/duisburg_taa/views.tcl
read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/duisburg_taa/detours.tcl
set block [ord::get_db_block]

# No extraction here: it drops the router's patches, and the router then stops on the
# broken nets (checkConnectivity on pass_in[274], signal 11, in this stage's first run).

set nets [nets_out_of_channel 45.0 40.0]
puts "channel nets routed out of the channel: [llength $nets] ([join [lmap net $nets {$net getName}] {, }])"
# With no such net the database is the route stage's, unchanged, and so are the router's
# markers on it: its marker report is this stage's too, which the fix stage reads.
if {$nets eq {}} {
  file copy -force $::env(BUILD_DIR)/route_repair_drc.rpt $::env(BUILD_DIR)/reroute_drc.rpt
  write_db $::env(BUILD_DIR)/reroute.odb
  exit
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
global_route -start_incremental
set ::detour_repeaters 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set added [lay_along_channel $net 40.0 BUFx16f_ASAP7_75t_SL channel_relay]
  puts "[$net getName]: $added repeaters along the channel"
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
# the repeaters' nets get their wires from the router
foreach inst [$block getInsts] {
  if {[string match channel_relay_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set after [nets_out_of_channel 45.0 40.0]
puts "channel nets out of the channel after the incremental global route: [llength $after]"
detailed_route -output_drc $::env(BUILD_DIR)/reroute_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $::env(BUILD_DIR)/reroute.odb
