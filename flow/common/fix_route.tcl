# Fix stage, second session: the nets without wires are routed, with every routed net
# held (held_route.tcl).
source flow/common/libraries.tcl
read_physical_libraries
# the top's partitions, by their abstracts
if {[info exists ::env(PARTITION_LEFS)]} {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}
read_def $::env(BUILD_DIR)/fix_in.def
source flow/common/held_route.tcl
# The held wires take their tracks out of the global route's capacity, so the layer
# adjustments of the global-route stage are not applied again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Where the router ends with markers, the nets that they name, held ones among them, are
# routed again round the others, up to FIX_ROUTE_ROUNDS times.
for {set round 1} {1} {incr round} {
  puts "held route: round $round, [count_unrouted_nets] nets to route"
  set held [hold_routed_nets]
  global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/fix_congestion.rpt
  # The global router keeps the routes of its earlier calls in the session and writes
  # their guides again: a held net with a guide stops the detailed router (DRT-0218).
  foreach entry $held {
    [lindex $entry 0] clearGuides
  }
  detailed_route -output_drc $::env(BUILD_DIR)/fix_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  release_held_nets $held
  set file [open $::env(BUILD_DIR)/fix_drc.rpt]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  puts "held route: round $round ends with $markers markers"
  if {$markers == 0 || $round >= $::env(FIX_ROUTE_ROUNDS)} {
    break
  }
  unroute_marker_nets $::env(BUILD_DIR)/fix_drc.rpt
}
set unrouted [count_unrouted_nets]
puts "held route: $unrouted nets left without wires"
if {$unrouted > 0} {
  error "$unrouted nets left without wires after the fix stage's route"
}
check_antennas
write_db $::env(BUILD_DIR)/fix.odb
