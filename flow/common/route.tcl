source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}

read_db $::env(BUILD_DIR)/grt.odb
read_guides $::env(BUILD_DIR)/route.guide
set ::clock_tree_built 1

# detailed route (the SDC is read after it, with the parasitics, in post_route.tcl)
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $::env(BUILD_DIR)/route_first.odb

# repair of what the routed wires show, and a second route of what it changed
source flow/common/post_route.tcl
detailed_route -output_drc $::env(BUILD_DIR)/route_repair_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $::env(BUILD_DIR)/route.odb
