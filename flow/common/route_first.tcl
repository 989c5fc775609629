# Route stage of a level whose repair on the routed wires runs in its fix stage
# (ROUTE_STAGE in partitions.mk): the first route of route.tcl alone. Its markers stand as
# the route stage's last ones, which the fix stage reads.
source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}

read_db $::env(BUILD_DIR)/grt.odb
read_guides $::env(BUILD_DIR)/route.guide
set ::clock_tree_built 1

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas
write_db $::env(BUILD_DIR)/route_first.odb
file copy -force $::env(BUILD_DIR)/route_drc.rpt $::env(BUILD_DIR)/route_repair_drc.rpt
write_db $::env(BUILD_DIR)/route.odb
