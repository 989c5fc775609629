# deliberate bad input: pass pins of one bit moved up by one M6 pitch in the tile, on
# the edges that MOVE_PORTS names
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set step [[[ord::get_db_tech] findLayer M6] getPitch]

foreach port $::env(MOVE_PORTS) {
  set bterm [$block findBTerm "$port\[$::env(MOVE_BIT)\]"]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
  $bpin setPlacementStatus PLACED
}

write_db $::env(BAD_DB)
