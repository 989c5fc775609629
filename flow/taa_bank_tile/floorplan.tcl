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
# Macro m takes column m/2 (A to D from the west) and row m%2 (from the south). Its index
# is the number in which the instance names differ (u_macro3, gen_bank[3]); where they
# differ in more than a number, the macros are numbered in name order.
set macros [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
if {[llength $macros] != 8} {
  error "expected 8 fakeram_256x64 macros, found [llength $macros]"
}
set first [lindex $macros 0]
set prefix [string length $first]
set suffix [string length $first]
foreach name $macros {
  for {set i 0} {$i < $prefix && [string index $name $i] eq [string index $first $i]} {incr i} {}
  set prefix $i
  for {set i 0} {$i < $suffix && [string index $name end-$i] eq [string index $first end-$i]} {incr i} {}
  set suffix $i
}
set indexed {}
foreach name $macros {
  set middle [string range $name $prefix end-$suffix]
  lappend indexed [list [expr {[string is digit -strict $middle] ? $middle : -1}] $name]
}
if {[lsort -integer [lmap entry $indexed {lindex $entry 0}]] ne {0 1 2 3 4 5 6 7}} {
  set indexed [lmap name $macros {list [lsearch -exact $macros $name] $name}]
}

# Pins are on the west edge of the unrotated macro with the address, enables and clock at
# its north end. R180 turns the pins east and MX keeps them west, both with that end south.
foreach entry [lsort -integer -index 0 $indexed] {
  lassign $entry index name
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$margin + $column * ($macro_width + $channel)}]
  set y [expr {$margin + $core_height - (2 - $row) * $macro_height}]
  # the mirrored pins fall on the 48 nm M4 tracks when the origin is 24 nm off them
  set y [expr {floor(($y - 0.024) / 0.048) * 0.048 + 0.024}]
  set orientation [expr {$column % 2 == 0 ? "R180" : "MX"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "macro $index $name column [string index ABCD $column] row $row $orientation"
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

# passing-bus flops alone in the centre channel
set centre_x0 [expr {$margin + 2 * $macro_width + $channel + $halo}]
set centre_x1 [expr {$margin + 2 * $macro_width + 2 * $channel - $halo}]
set top [expr {$margin + $core_height}]
set pass_flops [port_flops [concat [port_bits pass_in] [port_bits pass_out]]]
if {[llength $pass_flops] != [llength [port_bits pass_in]]} {
  error "found [llength $pass_flops] passing-bus flops for [llength [port_bits pass_in]] bits"
}
create_fence pass_stage [list $centre_x0 [expr {$top - 2 * $macro_height}] $centre_x1 $top] $pass_flops

write_db $::env(BUILD_DIR)/floorplan.odb
