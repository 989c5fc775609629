source flow/common/libraries.tcl
source flow/duisburg_taa/views.tcl
source flow/common/cell_counts.tcl
source flow/common/utilization.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl
source flow/common/regions.tcl
source flow/duisburg_taa/scan_stitch.tcl
source flow/duisburg_taa/reports.tcl

read_db $::env(BUILD_DIR)/scan.odb
source flow/common/timing.tcl
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set partition_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set partition_boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  }
}

# register read mux
# The read-data registers and the mux ahead of them are fenced for the global placement at
# the west end of the north band, beside the register interface pins. Placed freely, the
# mux's first levels sat in the south channel beside the held status registers, so the
# address crossed the die's height twice, and the read path missed setup by 246.9 ps after
# routing (top sign-off of 2026-12-26, 21:07 to 22:38). The held registers stay free,
# since their paths into the mux have the whole reg_clk period.
set read_ends {}
set read_cone {}
foreach inst [$block getInsts] {
  if {[string match {u_reg_block.s_axil_r*} [$inst getName]] && [is_flop $inst]} {
    lappend read_ends [sta::find_pin [$inst getName]/D]
    lappend read_cone $inst
  }
}
set read_starts [lmap cell [get_fanin -to $read_ends -flat -only_cells -startpoints_only] {sta::sta_to_db_inst $cell}]
foreach cell [get_fanin -to $read_ends -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ni $read_starts && $inst ni $read_cone && ![[$inst getMaster] isBlock]} {
    lappend read_cone $inst
  }
}
set band_bottom [expr {[lindex [dict get $partition_boxes u_tile0] 3] + 1.5}]
set core_top [expr {[[$block getCoreArea] yMax] / $dbu - 0.5}]
create_fence read_mux [list 8.0 $band_bottom 68.0 $core_top] $read_cone

# global placement around the fixed partitions
global_placement -timing_driven -routability_driven -density 0.6
release_fences
stitch_top_chains $::env(BUILD_DIR)/scan_chains.txt {clk 20 reg_clk 21}
write_db $::env(BUILD_DIR)/place_global.odb

# port buffers
# Every port meets a buffer of its own, the ports wired straight to a partition too. They
# are added after global placement, which stops on them otherwise (RSZ-2008).
buffer_ports -inputs -outputs

# repair at the slow corner
# The margin and the second pass cover what legalization takes back on the long paths of
# the top, such as core_sync_n to the m_group_tvalid gates along the south edge.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
write_db $::env(BUILD_DIR)/place_repair.odb

# legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_cell_mix
report_utilization

lassign [dict get $partition_boxes u_tile0] west_x0 tile_y0 west_x1 tile_y1
set east_x1 [lindex [dict get $partition_boxes u_tile3] 2]
set extract_y0 [lindex [dict get $partition_boxes u_extract] 1]
set extract_y1 [lindex [dict get $partition_boxes u_extract] 3]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
report_band_utilization [dict create \
  north_band [list 0 $tile_y1 $die_x1 $die_y1] \
  west_side [list 0 $tile_y0 $west_x0 $tile_y1] \
  east_side [list $east_x1 $tile_y0 $die_x1 $tile_y1] \
  south_channel [list 0 $extract_y1 $die_x1 $tile_y0] \
  south_strip [list 0 0 $die_x1 $extract_y0]]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_path_classes
report_limiting_paths 20
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/place_paths.rpt

write_db $::env(BUILD_DIR)/place.odb
