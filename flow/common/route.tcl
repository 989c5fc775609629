# Repair of what the first route's wires show (post_route.tcl), and a second route of
# the design. The router lays every net again from the guides that the repair's
# incremental global route leaves, in this session as in the first route's (12,710
# markers after the first pass on the tile, against 12,645 in the first route), so the
# first route is a stage of its own (route_first.tcl).
source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}

read_db $::env(BUILD_DIR)/route_first.odb
read_guides $::env(BUILD_DIR)/route.guide
set ::clock_tree_built 1

source flow/common/post_route.tcl
detailed_route -output_drc $::env(BUILD_DIR)/route_repair_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $::env(BUILD_DIR)/route.odb
