source flow/common/libraries.tcl
source flow/common/pins.tcl
source flow/common/cell_counts.tcl
source flow/common/utilization.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl
source flow/common/regions.tcl

read_db $::env(BUILD_DIR)/scan.odb
source flow/common/timing.tcl

# cells that a level places by script ahead of the placer
if {[file exists flow/$::env(LEVEL)/place_pre.tcl]} {
  source flow/$::env(LEVEL)/place_pre.tcl
}

# global placement
global_placement -timing_driven -routability_driven -density 0.62
stitch_scan_chains $::env(BUILD_DIR)/scan_chains.txt [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE) eq "1"}]
buffer_scan_enable BUFx4f_ASAP7_75t_[lindex $vt_tags 0]
write_db $::env(BUILD_DIR)/place_global.odb

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
adopt_repair_cells
write_db $::env(BUILD_DIR)/place_repair.odb

# legalize
# Repair cells left outside the fences move out of them here. Beside a fence between
# macros the nearest free row can be 30 um away.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_cell_mix
report_utilization
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_limiting_paths 10
report_macro_input_paths
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/place_paths.rpt
write_db $::env(BUILD_DIR)/place.odb
save_layout_image $::env(BUILD_DIR)/place.png
