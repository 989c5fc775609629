# Last stage of the late change: the tile after the fix stage, filled, written and
# extracted, with the changed paths reported against the base.
package require json
source flow/common/libraries.tcl
source flow/common/cell_counts.tcl
source flow/common/reports.tcl
source flow/common/extract.tcl
read_db $::env(BUILD_DIR)/fix.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set block [ord::get_db_block]
set build $::env(BUILD_DIR)
source flow/taa_bank_tile/eco_procs.tcl
source $build/placed_state.tcl

set ::register_insts [register_names]
set eco_pins [eco_endpoints $build $new_flop_names]

# base cells that the repairs resized and the legalizer moved, for the frozen check
write_moved_base_cells $build/repair_moved.txt $base_insts

# cells added and removed against the base
set added 0
set current [dict create]
foreach inst [$block getInsts] {
  dict set current [$inst getName] 1
  if {![dict exists $base_insts [$inst getName]]} {
    incr added
  }
}
set gone 0
dict for {name value} $base_insts {
  if {![dict exists $current $name] && ![regexp {^(FILLER|DECAP)} [lindex $value 0]]} {
    incr gone
  }
}
puts "eco cells: $added added, $gone removed"

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

extract_with_vias $build/final.spef
read_spef $build/final.spef
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ::register_insts [register_names]
set after_paths [report_changed_paths final $eco_pins]
puts [format "eco changed paths: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  [lindex $before_paths 0] [lindex $after_paths 0] [lindex $before_paths 1] [lindex $after_paths 1]]
report_checks -path_delay max -corner slow -to $eco_pins -group_path_count 10 -format end -digits 1
report_checks -path_delay min -corner fast -to $eco_pins -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -to $eco_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/eco_setup.rpt
report_checks -path_delay min -corner fast -to $eco_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/eco_hold.rpt
write_scan_chains $build/scan_chains.txt
save_layout_image $build/final.png
