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
source flow/common/routing_resources.tcl
set_routing_resources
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
