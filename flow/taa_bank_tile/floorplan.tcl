source flow/common/libraries.tcl
source flow/common/pins.tcl
source flow/common/regions.tcl
suppress_message PPL 70

read_physical_libraries
read_verilog $::env(BUILD_DIR)/synth.v
link_design taa_bank_tile
remove_buffers

# outline
# The core keeps two rows and ten sites from the die edge, where the rails would lose
# their vias to M5. The 97 rows south of the macros bring the scan netlist to 52% of the
# core less the macros and their halos (3,531 of 6,791 um2 at RETURN_DEPTH 8).
set macro_width 16.72
set macro_height 42.0
set channel 18.0
set halo 2.0
set row_height 0.27
set site_width 0.054
set margin [expr {10 * $site_width}]
set south_rows 97
set core_width [expr {ceil((4 * $macro_width + 3 * $channel) / $site_width) * $site_width}]
set core_height [expr {$south_rows * $row_height + ceil(($halo + 2 * $macro_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
set block [ord::get_db_block]
set macros {}
for {set index 0} {$index < 8} {incr index} {
  set macro [$block findInst u_macro_array.u_macro$index.u_macro]
  if {$macro eq "NULL" || [[$macro getMaster] getName] ne "fakeram_256x64"} {
    error "no fakeram_256x64 at u_macro_array.u_macro$index.u_macro"
  }
  lappend macros $macro
}

# Pins are on the west edge of the unrotated macro with the address, enables and clock at
# its north end. R180 turns the pins east and MX keeps them west, both with that end south.
# The two rows of macros stand 0.96 um apart. Abutted, the router could not leave the
# lower macro's last data pin beside the upper macro's M4 obstruction (four markers after
# eight rounds).
set row_gap 0.96
foreach macro $macros {
  set index [lsearch -exact $macros $macro]
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$margin + $column * ($macro_width + $channel)}]
  set y [expr {$margin + $core_height - (2 - $row) * $macro_height - (1 - $row) * $row_gap}]
  # the mirrored pins fall on the 48 nm M4 tracks when the origin is 24 nm off them
  set y [expr {floor(($y - 0.024) / 0.048) * 0.048 + 0.024}]
  set orientation [expr {$column % 2 == 0 ? "R180" : "MX"}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
  puts "macro $index [$macro getName] column [string index ABCD $column] row $row $orientation"
}

# taps, with rows kept 2 um from the macros
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

source flow/taa_bank_tile/pdn.tcl

# pins
set centre [expr {$die_width / 2}]
place_pin_group north M5 [concat [port_bits clk] [port_bits rst_n]] [expr {$centre - 1}] [expr {$centre + 1}]
place_pin_group north M5 [concat [port_bits wr_valid] [port_bits wr_index] [port_bits wr_data] [port_bits wr_done]] \
  [expr {0.15 * $die_width}] [expr {0.85 * $die_width}]
place_pin_group north M5 [concat [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in] [port_bits scan_out]] \
  2 [expr {0.15 * $die_width}]
place_pin_group north M5 [concat [port_bits cfg_wait_clear] [port_bits mon_wait_max]] \
  [expr {0.85 * $die_width}] [expr {$die_width - 2}]

set requests {}
set valid [port_bits rd_req_valid]
set index [port_bits rd_req_index]
for {set reader 0} {$reader < 8} {incr reader} {
  lappend requests [lindex $valid $reader] {*}[lrange $index [expr {11 * $reader}] [expr {11 * $reader + 10}]]
}
place_pin_group south M5 $requests 2 [expr {0.5 * $die_width}]
place_pin_group south M5 [concat [port_bits ret_credit] [port_bits ret_valid] [port_bits ret_reader] [port_bits ret_data]] \
  [expr {0.5 * $die_width}] [expr {$die_width - 2}]

# bit b of pass_in and pass_out at one height, so the buses between tiles run straight
place_pin_group west M6 [port_bits pass_in] 1 [expr {$die_height - 1}]
place_pin_group east M6 [port_bits pass_out] 1 [expr {$die_height - 1}]
foreach in_bit [port_bits pass_in] out_bit [port_bits pass_out] {
  set in_box [[lindex [[[ord::get_db_block] findBTerm $in_bit] getBPins] 0] getBBox]
  set out_box [[lindex [[[ord::get_db_block] findBTerm $out_bit] getBPins] 0] getBBox]
  if {[$in_box yMin] != [$out_box yMin]} {
    error "$in_bit and $out_bit are not at one height"
  }
}

# return queues
# The queues of readers 0 to 3 stand side by side in the south-east band, above the
# return ports and the return multiplexer, each with its 64 gated slots in one block so
# that a slot's clock net stays inside it. The other four are left to the placer, which
# spreads them over the channels by data bit, and their clock gates are cloned for each
# cluster of registers when the tree is built. Fences for those four in the channels or
# in the rest of the south band were tried at placement. Every wire between a channel
# and its neighbour must cross a macro column on M6, where the 528 passing-bus nets
# already take half of the tracks, and each of those plans overflowed global routing by
# 1,100 to 17,500 edges, where the same netlist unfenced had none.
set lower_macros [expr {$margin + $core_height - 2 * $macro_height - $row_gap}]
set band_top [expr {$lower_macros - 1.5}]
set queue_boxes [list \
  [list 58.3 3.8 73.5 $band_top] \
  [list 74.0 3.8 89.0 $band_top] \
  [list 89.5 3.8 104.5 $band_top] \
  [list 105.0 3.8 119.5 $band_top]]
for {set reader 0} {$reader < [llength $queue_boxes]} {incr reader} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_reader\\\\?\\\[$reader\\\\?\\\]\\.u_return_queue\\." [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no cells of the return queue of reader $reader"
  }
  # on whole rows and sites, since the legalizer cannot fill a row that a fence cuts
  lassign [lindex $queue_boxes $reader] x0 y0 x1 y1
  set x0 [expr {$margin + ceil(($x0 - $margin) / $site_width - 0.001) * $site_width}]
  set x1 [expr {$margin + floor(($x1 - $margin) / $site_width + 0.001) * $site_width}]
  set y0 [expr {$margin + ceil(($y0 - $margin) / $row_height - 0.001) * $row_height}]
  set y1 [expr {$margin + floor(($y1 - $margin) / $row_height + 0.001) * $row_height}]
  create_fence return_queue_$reader [list $x0 $y0 $x1 $y1] $members
}

write_db $::env(BUILD_DIR)/floorplan.odb
