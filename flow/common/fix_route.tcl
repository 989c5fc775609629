# Fix stage, routing session: one round of routing the nets without wires, with every
# routed net held (held_route.tcl); with FIX_REROUTE all, the first round has no wire to
# hold and routes the whole design. The stage runs up to FIX_ROUTE_ROUNDS rounds, each in
# a session of its own: round 1 reads the repaired design (fix_in.def), each later round
# the last round's output, with the nets at the last round's markers unrouted, held ones
# among them (held_route.tcl). The stage keeps the round with the fewest markers. In one
# session the global router kept its first call's nets and wrote guides for a second round
# that did not reach the pins of the nets that it had not routed before (DRT-0218).
source flow/common/libraries.tcl
read_physical_libraries
# the top's partitions, by their abstracts
if {[info exists ::env(PARTITION_LEFS)]} {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}
set round $::env(FIX_ROUND)
set build $::env(BUILD_DIR)
source flow/common/held_route.tcl
# FIX_REROUTE: changed (the default) or all
set ::fix_reroute [expr {[info exists ::env(FIX_REROUTE)] ? $::env(FIX_REROUTE) : "changed"}]
if {$round == 1} {
  set def $build/fix_in.def
} else {
  set def $build/fix_route_[expr {$round - 1}].def
}
read_def $def
if {$round > 1} {
  unroute_marker_nets $build/fix_drc_[expr {$round - 1}].rpt $::env(FIX_MARKER_WINDOW)
}
# DEF carries no global connection rules. Each level's grid (pdn.tcl) sets these two,
# and the final stage ties its fill cells by them: without them sign-off's grid check read
# 42,382 filler supply pins on no net (tile, 2026-12-29 04:05).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "held route: round $round, [count_unrouted_nets] nets to route"
set held [hold_routed_nets [routed_patches $def]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::fix_reroute eq "all" && $round == 1} {
  # Nothing is held: the whole design is routed as the global-route stage routed it
  # (grt.tcl), with its layer adjustments and settings.
  if {$held ne {}} {
    error "held route: [llength $held] nets held where the whole design is to be routed again"
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M6 0.05
  if {[file exists flow/$::env(LEVEL)/grt_layers.tcl]} {
    source flow/$::env(LEVEL)/grt_layers.tcl
  }
  global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$::env(GRT_ARGS) -verbose \
    -congestion_report_file $build/fix_congestion_$round.rpt
} else {
  # The held wires take their tracks out of the global route's capacity, so the layer
  # adjustments of the global-route stage are not applied again.
  global_route -allow_congestion -verbose -congestion_report_file $build/fix_congestion_$round.rpt
}
detailed_route -output_drc $build/fix_drc_$round.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
release_held_nets $held

set file [open $build/fix_drc_$round.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
set unrouted [count_unrouted_nets]
puts "held route: round $round ends with $markers markers and $unrouted nets without wires"
if {$unrouted > 0} {
  error "$unrouted nets left without wires after round $round of the fix stage's route"
}
check_antennas
write_def $build/fix_route_$round.def
write_db $build/fix_route_$round.odb
