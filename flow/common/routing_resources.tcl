# Global-route resources of a level, for its global route and for the fix stage's
# M2 carries the cells' pins and the rails' vias, so it gets the largest adjustment. Over
# a tile's macros only M5 and M6 are free, and M6 carries the 1,056 nets of the passing
# bus across them, so the two top layers keep nearly all their tracks.
proc set_routing_resources {} {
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
}
