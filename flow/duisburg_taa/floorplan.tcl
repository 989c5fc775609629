source flow/common/libraries.tcl
source flow/common/pins.tcl
source flow/common/cell_counts.tcl
suppress_message PPL 70

read_physical_libraries
read_lef $::env(TILE_VIEWS)/taa_bank_tile.lef
read_lef $::env(EXTRACT_VIEWS)/taa_extract.lef
read_verilog $::env(BUILD_DIR)/synth.v
link_design duisburg_taa
remove_buffers
report_cell_mix

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc partitions_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# the block port or partition pin that drives a net
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Tiles in the order of the passing bus: the first is fed from the pass_in port, every
# other one from the pass_out of the tile before it.
set tiles [partitions_of taa_bank_tile]
set extracts [partitions_of taa_extract]
if {[llength $tiles] != 4 || [llength $extracts] != 1} {
  error "expected 4 taa_bank_tile and 1 taa_extract instances, found [llength $tiles] and [llength $extracts]"
}
set extract [lindex $extracts 0]
set tile_order {}
set feeder port
while {[llength $tile_order] < [llength $tiles]} {
  set next ""
  foreach tile $tiles {
    if {[driver_of [[$tile findITerm {pass_in[0]}] getNet]] eq $feeder} {
      set next $tile
    }
  }
  if {$next eq ""} {
    error "no tile takes the passing bus from $feeder"
  }
  lappend tile_order $next
  set feeder [$next getName]
}
puts "passing bus order: [lmap tile $tile_order {$tile getName}]"

# outline
# Partition origins sit on a 0.192 um grid, a multiple of the M5 and M6 pitches, so that
# their pins stay on the top's tracks. The rows keep two row heights and ten sites from
# the die edge, where the rails would lose their vias.
set grid 0.192
set row_height 0.27
set site_width 0.054
set margin [expr {10 * $site_width}]
set channel 8.0
set side 6.0
set south_strip 2.16
set south_channel 10.0
set north_band 16.0
lassign [size_of [lindex $tile_order 0]] tile_width tile_height
lassign [size_of $extract] extract_width extract_height

set tile_pitch [expr {ceil(($tile_width + $channel) / $grid) * $grid}]
set row_x [expr {round($side / $grid) * $grid}]
set row_width [expr {3 * $tile_pitch + $tile_width}]
set extract_y [expr {round($south_strip / $grid) * $grid}]
set tile_y [expr {round(($extract_y + $extract_height + $south_channel) / $grid) * $grid}]
set die_width [expr {ceil((2 * $row_x + max($row_width, $extract_width)) / $site_width) * $site_width}]
set die_height [expr {2 * $margin + ceil(($tile_y + $tile_height + $north_band - 2 * $margin) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, tiles %.3f x %.3f at pitch %.3f, extract %.3f x %.3f" \
  $die_width $die_height $tile_width $tile_height $tile_pitch $extract_width $extract_height]
puts [format "bands: south strip %.3f, extract %.3f, south channel %.3f, tile row %.3f, north band %.3f um" \
  $extract_y $extract_height [expr {$tile_y - $extract_y - $extract_height}] $tile_height \
  [expr {$die_height - $tile_y - $tile_height}]]

# partitions
# Every partition stands in R0, the orientation that its pins were designed for.
set index 0
foreach tile $tile_order {
  set x [expr {$row_x + $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
  puts [format "%s at %.3f %.3f" [$tile getName] $x $tile_y]
  incr index
}
place_macro -macro_name [$extract getName] -location [list $row_x $extract_y] -orientation R0 -exact
puts [format "%s at %.3f %.3f" [$extract getName] $row_x $extract_y]
foreach inst [concat $tile_order $extract] {
  $inst setPlacementStatus FIRM
}

# rows
# Rows stop 1 um short of every partition. The channels between tiles carry the passing
# bus on M6 and get no rows, because the rails' via stacks up to M7 would block it.
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set first_east [expr {[[[lindex $tile_order 0] getBBox] xMax] / double($dbu)}]
set last_west [expr {[[[lindex $tile_order end] getBBox] xMin] / double($dbu)}]
set row_bottom [expr {$tile_y - $halo}]
set row_top [expr {$tile_y + $tile_height + $halo}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x0 >= $first_east && $x1 <= $last_west && $y0 >= $row_bottom && $y1 <= $row_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed from the channels between tiles: $removed"

set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

source flow/duisburg_taa/pdn.tcl

# passing bus
# Bit b of pass_in and pass_out stands at the height of the tiles' own pass pins, so the
# bus runs straight on M6 from the west edge through every tile to the east edge.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_pin_beside {name iterm side layer_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  lassign [pin_centre $iterm] x y
  switch $side {
    west {set location [list 0 $y]; set size [list 0.192 $width]}
    east {set location [list [expr {[$die xMax] / double($dbu)}] $y]; set size [list 0.192 $width]}
    south {set location [list $x 0]; set size [list $width 0.192]}
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

set first_tile [lindex $tile_order 0]
set last_tile [lindex $tile_order end]
foreach bit [port_bits pass_in] {
  place_pin_beside $bit [$first_tile findITerm $bit] west M6
}
foreach bit [port_bits pass_out] {
  place_pin_beside $bit [$last_tile findITerm $bit] east M6
}

# group outputs, each below its pin on the extract
foreach port {m_group_tvalid m_group_tready m_group_tdata m_group_tlast} {
  foreach bit [port_bits $port] {
    place_pin_beside $bit [$extract findITerm $bit] south M5
  }
}

# north edge
# Each partition's scan pins come down to it from right above, and the top's own chains
# start near the units they hold. The clock and the reset enter at the centre.
# the ports wired straight to a partition's scan pins, and the span of those pins
proc scan_ports_of {inst} {
  set ports {}
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend xs [lindex [pin_centre $iterm] 0]
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  list [lsort -dictionary $ports] [expr {[tcl::mathfunc::min {*}$xs] - 2}] [expr {[tcl::mathfunc::max {*}$xs] + 2}]
}

foreach inst [concat $tile_order $extract] {
  lassign [scan_ports_of $inst] ports low high
  place_pin_group north M5 $ports $low $high
}

set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set centre [expr {$die_width / 2}]
place_pin_group north M5 [concat [port_bits clk] [port_bits rst_n] [port_bits scan_en] [port_bits scan_mode] \
  [lindex $scan_in 20] [lindex $scan_out 20]] [expr {$centre - 2}] [expr {$centre + 2}]
place_pin_group north M5 [concat [port_bits s_sample_tvalid] [port_bits s_sample_tready] [port_bits s_sample_tdata]] \
  [expr {$centre - 40}] [expr {$centre - 3}]
place_pin_group north M5 [concat [port_bits s_desc_tvalid] [port_bits s_desc_tready] [port_bits s_desc_tlast] \
  [port_bits s_desc_tdata]] [expr {$centre + 3}] [expr {$centre + 40}]
place_pin_group north M5 [concat [lindex $scan_in 21] [lindex $scan_out 21]] 2 10

# register interface on the west edge of the north band
# The register block has no region. An inclusive region held its flops in the west end
# of the band, but the legalizer kept every other cell out of it, the block's own gates
# too, so each net between a flop and its logic crossed the region's edge. Global routing
# left much of its 593 edges over capacity in that corner, and the router 59 of its 97
# markers.
set band_bottom [expr {$tile_y + $tile_height + $halo}]
set axil {}
foreach port {reg_clk reg_rst_n s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready
  s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready
  s_axil_araddr s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp} {
  lappend axil {*}[port_bits $port]
}
place_pin_group west M4 $axil $band_bottom [expr {$die_height - 1}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

write_db $::env(BUILD_DIR)/floorplan.odb
