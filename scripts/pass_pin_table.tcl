# usage: TILE_DB=build/taa_bank_tile/floorplan.odb TOP_DB=build/duisburg_taa/floorplan.odb \
#        PIN_TABLE=doc/pass_pin_order.csv openroad -no_init -exit scripts/pass_pin_table.tcl

set bus_width 528
set problems {}

proc problem {text} {
  lappend ::problems $text
}

proc open_block {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# layer, centre and box of a port's single placed pin
proc port_pin {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "[$block getName] has no port $name"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] != 1} {
    error "$name of [$block getName] has [llength $boxes] placed pin shapes, not 1"
  }
  set box [lindex $boxes 0]
  list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# layer, centre and box of an instance pin, in the parent's coordinates
proc instance_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set box [$iterm getBBox]
  list [join $layers] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_of {object} {
  set net [$object getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

set tile_block [open_block $::env(TILE_DB)]
set top_block [open_block $::env(TOP_DB)]
set dbu [$tile_block getDbUnitsPerMicron]
if {[$top_block getDbUnitsPerMicron] != $dbu} {
  error "the tile and the top differ in database units"
}

foreach block [list $tile_block $top_block] {
  foreach port {pass_in pass_out} {
    set count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$port\\\[*\\\]"]]
    if {$count != $bus_width} {
      error "[$block getName] has $count bits of $port, not $bus_width"
    }
  }
}

# tile pins, in the tile's own coordinates
set tile_die [$tile_block getDieArea]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  lassign [port_pin $tile_block "pass_in\[$bit\]"] in_layer in_y in_box
  lassign [port_pin $tile_block "pass_out\[$bit\]"] out_layer out_y out_box
  if {[lindex $in_box 0] != [$tile_die xMin]} {
    problem "tile pass_in\[$bit\] is not on the west edge"
  }
  if {[lindex $out_box 2] != [$tile_die xMax]} {
    problem "tile pass_out\[$bit\] is not on the east edge"
  }
  if {$in_y != $out_y || $in_layer ne $out_layer} {
    problem "tile pass_in\[$bit\] is at [um $in_y] um on $in_layer, pass_out\[$bit\] at [um $out_y] um on $out_layer"
  }
  set tile_y($bit) $in_y
  set layer($bit) $in_layer
}

# tiles west to east, each in R0 so that pass_in faces west
set tiles [lsort -integer -index 0 [lmap inst [$top_block getInsts] {
  expr {[[$inst getMaster] getName] eq "taa_bank_tile" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set tiles [lmap entry $tiles {lindex $entry 1}]
if {[llength $tiles] != 4} {
  error "[llength $tiles] taa_bank_tile instances in the top, not 4"
}
foreach tile $tiles {
  if {[$tile getOrient] ne "R0"} {
    error "[$tile getName] stands in [$tile getOrient], not R0"
  }
}

# die pins and the pins of every tile in the top, bit by bit along the bus
set top_die [$top_block getDieArea]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set in_name "pass_in\[$bit\]"
  set out_name "pass_out\[$bit\]"
  lassign [port_pin $top_block $in_name] west_layer west_y west_box
  lassign [port_pin $top_block $out_name] east_layer east_y east_box
  if {[lindex $west_box 0] != [$top_die xMin]} {
    problem "$in_name is not on the die's west edge"
  }
  if {[lindex $east_box 2] != [$top_die xMax]} {
    problem "$out_name is not on the die's east edge"
  }

  set points [list [list $in_name $west_layer $west_y]]
  set feeder [net_of [$top_block findBTerm $in_name]]
  foreach tile $tiles {
    set name [$tile getName]
    lassign [instance_pin $tile $in_name] tile_in_layer tile_in_y tile_in_box
    lassign [instance_pin $tile $out_name] tile_out_layer tile_out_y tile_out_box
    if {[lindex $tile_in_box 0] != [[$tile getBBox] xMin] || [lindex $tile_out_box 2] != [[$tile getBBox] xMax]} {
      problem "$name/$in_name or $name/$out_name is not on the tile's edge in the top"
    }
    lappend points [list "$name/$in_name" $tile_in_layer $tile_in_y] [list "$name/$out_name" $tile_out_layer $tile_out_y]
    set origin_y [lindex [$tile getOrigin] 1]
    if {$tile_in_y - $origin_y != $tile_y($bit)} {
      problem "$name/$in_name is [um [expr {$tile_in_y - $origin_y}]] um above the tile's origin in the top, [um $tile_y($bit)] um in the tile's floorplan"
    }
    if {[net_of [$tile findITerm $in_name]] ne $feeder} {
      problem "$name/$in_name is not on the net of the bit before it ($feeder)"
    }
    set feeder [net_of [$tile findITerm $out_name]]
  }
  if {[net_of [$top_block findBTerm $out_name]] ne $feeder} {
    problem "$out_name is not on the net of [[lindex $tiles end] getName]/$out_name"
  }
  lappend points [list $out_name $east_layer $east_y]

  foreach point $points {
    lassign $point point_name point_layer point_y
    if {$point_y != $west_y || $point_layer ne $layer($bit)} {
      problem "$point_name is at [um $point_y] um on $point_layer, $in_name at [um $west_y] um on $layer($bit)"
    }
  }
  set die_y($bit) $west_y
}

if {[llength $problems]} {
  puts [join [lrange $problems 0 19] "\n"]
  error "[llength $problems] passing-bus pins break the straight bus, no table written"
}

# table
set path $::env(PIN_TABLE)
set file [open $path.partial w]
puts $file "# generated by scripts/pass_pin_table.tcl (make pass-pin-order) from $::env(TILE_DB) and $::env(TOP_DB)"
puts $file "bit,layer,die_y_um,tile_y_um"
for {set bit 0} {$bit < $bus_width} {incr bit} {
  puts $file "$bit,$layer($bit),[um $die_y($bit)],[um $tile_y($bit)]"
}
close $file
file rename -force $path.partial $path

puts "die [um [$top_die xMax]] x [um [$top_die yMax]] um, pins at x 0 and [um [$top_die xMax]]"
foreach tile $tiles {
  set box [$tile getBBox]
  puts "[$tile getName] west edge x [um [$box xMin]], east edge x [um [$box xMax]], origin y [um [$box yMin]]"
}
puts "tile [um [$tile_die xMax]] x [um [$tile_die yMax]] um"
puts "bit 0 at [um $die_y(0)] um, bit [expr {$bus_width - 1}] at [um $die_y([expr {$bus_width - 1}])] um, layer $layer(0)"
puts "wrote $path"
