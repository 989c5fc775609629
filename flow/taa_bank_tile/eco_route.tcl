# Second stage of the late change: the placed patch of the first stage, routed again in
# full with the tile's own global route, then extracted, filled and written.
package require json
source flow/common/libraries.tcl
source flow/common/cell_counts.tcl
source flow/common/reports.tcl

# ECO_REUSE_GRT = 1 starts from the global route that an earlier run of this stage wrote
# for the same placed database, and only lays the base's guides in again.
set reuse_grt [expr {[info exists ::env(ECO_REUSE_GRT)] && $::env(ECO_REUSE_GRT) eq "1"}]
read_db $::env(BUILD_DIR)/[expr {$reuse_grt ? "eco_grt.odb" : "placed.odb"}]
set ::clock_tree_built 1
source flow/common/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set build $::env(BUILD_DIR)
source flow/taa_bank_tile/eco_procs.tcl
source $build/placed_state.tcl

set file [open $build/patch.json]
set patch [json::json2dict [read $file]]
close $file
set new_insts [lmap name $new_inst_names {$block findInst $name}]
set ::register_insts [register_names]
set eco_pins [endpoint_pins [dict get $patch changed]]
foreach name $new_flop_names {
  lappend eco_pins [sta::find_pin $name/SI]
}


if {!$reuse_grt} {
  save_clock_guides $build/clock_guides.tcl $new_insts

  # wires of every signal net, the changed ones among them
  # Read in a session of its own, a routed database is routed again from the guides over
  # its old wires (880,220 violations at 30% of the first pass on the extract), so every
  # signal wire goes and the router lays the tile again around the unchanged placement.
  set rerouted 0
  set empty {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[net_pins $net] eq {}} {
      lappend empty $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  # Every wire goes, so the global route is the tile's own, with its layer adjustments and
  # rounds. Five incremental rounds with the default adjustments left the router 98,412
  # markers after its first pass and 79,034 after its second.
  puts "eco: $rerouted nets to route again"
  # nets that lost every pin
  foreach net $empty {
    odb::dbNet_destroy $net
  }
  puts "eco: [llength $empty] empty nets removed"
  # The tree's root nets carry a double-spacing rule, which the tile's own global route
  # takes off before routing.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M6 0.05
  set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$::env(GRT_ARGS) \
    -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt -verbose
}
restore_base_guides $build/clock_guides.tcl
write_db $build/eco_grt.odb
if {[info exists ::env(ECO_GRT_ONLY)] && $::env(ECO_GRT_ONLY) eq "1"} {
  puts "eco: stopped after global route, as ECO_GRT_ONLY asks"
  exit
}

global_connect

# The router can stop with DRT-1231 on an untouched pin beside a new cell, whose kept wire
# blocks its access. The wires of every net that meets a cell within 2 um of a new one then
# go too, and the router runs again.
proc route_eco {name new_insts} {
  global build
  set arguments [list -output_drc $build/${name}_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$arguments} message]} {
    puts "eco: detailed route stopped ($message), wires beside the new cells go"
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    set bin [expr {10 * $dbu}]
    set bins [dict create]
    foreach inst $new_insts {
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      for {set x [expr {[lindex $area 0] / $bin - 1}]} {$x <= [lindex $area 2] / $bin} {incr x} {
        for {set y [expr {[lindex $area 1] / $bin - 1}]} {$y <= [lindex $area 3] / $bin} {incr y} {
          dict lappend bins "$x $y" $area
        }
      }
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach area [dict get $bins $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    global_route -start_incremental
    dict for {net_name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    puts "eco: [dict size $nets] more nets to route again"
    detailed_route {*}$arguments
  }
}

# Extraction drops the router's patches from the database, so every database and DEF is
# written ahead of it (a route extracted first lost them, and sign-off's wire check found
# the database and its GDS apart).
route_eco eco_route $new_insts
check_antennas
write_db $build/eco_route.odb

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

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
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
