source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}
source flow/common/cell_counts.tcl
source flow/common/reports.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
source flow/common/timing.tcl

# global route
# M2 carries the cells' pins and the rails' vias, so it gets the largest adjustment. Over
# a tile's macros only M5 and M6 are free, and M6 carries the 1,056 nets of the passing
# bus across them, so the two top layers keep nearly all their tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# a level's own layer adjustments, sourced after the common ones
if {[file exists flow/$::env(LEVEL)/grt_layers.tcl]} {
  source flow/$::env(LEVEL)/grt_layers.tcl
}

# The tree's root nets carry a double-spacing rule from the tree builder. With it, and
# pin_access ahead of the router, the tile stopped at once on an edge used forty times
# over (GRT-0229). Without both, the same database routed with no overflow.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# GRT_TIMING_ARGS, where a level sets it, go to this first route only.
global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$::env(GRT_ARGS) \
  {*}[expr {[info exists ::env(GRT_TIMING_ARGS)] ? $::env(GRT_TIMING_ARGS) : {}}] \
  -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(BUILD_DIR)/grt_initial.odb

# repair on global-route parasitics
if {$::env(GRT_REPAIR)} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$::env(GRT_ARGS) -congestion_report_file $::env(BUILD_DIR)/grt_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -verbose
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -verbose
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$::env(GRT_ARGS) -congestion_report_file $::env(BUILD_DIR)/grt_congestion_timing.rpt
}
check_placement -verbose
global_connect

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair.
check_antennas

estimate_parasitics -global_routing
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_limiting_paths 10
report_macro_input_paths
write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(BUILD_DIR)/grt.odb
