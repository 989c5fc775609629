source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}

# The repair and the second route run in a session of their own on the first route's
# database. In one session with the first route, the extract's second route stopped in
# the router's pin access (signal 11 in FlexGCWorker::initDesign, after 3,142 hold
# buffers, 2026-12-30 21:27).
read_db $::env(BUILD_DIR)/route_first.odb
read_guides $::env(BUILD_DIR)/route.guide
set ::clock_tree_built 1

# repair of what the routed wires show, and a second route of what it changed
source flow/common/post_route.tcl
detailed_route -output_drc $::env(BUILD_DIR)/route_repair_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $::env(BUILD_DIR)/route.odb
