source flow/common/libraries.tcl
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/duisburg_taa/views.tcl
}
source flow/common/cell_counts.tcl
source flow/common/reports.tcl
source flow/common/extract.tcl

# the routed database, or the one of a stage that a level adds after routing
read_db $::env(BUILD_DIR)/[expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "route.odb"}]
set ::clock_tree_built 1
source flow/common/timing.tcl

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the router's
# patches, and the checker and the GDS then miss them.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/final_pg.v

# parasitics, both corners from the one rule set of the kit, with via resistance
extract_with_vias $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

report_cell_mix
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_limiting_paths 10
report_macro_input_paths
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/final_hold.rpt

save_layout_image $::env(BUILD_DIR)/final.png
