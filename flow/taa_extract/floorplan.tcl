source flow/common/libraries.tcl
source flow/common/pins.tcl
source flow/common/regions.tcl
suppress_message PPL 70

read_physical_libraries
read_verilog $::env(BUILD_DIR)/synth.v
link_design taa_extract
remove_buffers

# outline
# The partition spans the tile row above it, four tiles and three 8 um channels. The core
# keeps two rows and ten sites from the die edge, where the rails would lose their vias,
# and its 90 rows bring the scan netlist to 55% (6,809 of 12,413 um2).
set row_height 0.27
set site_width 0.054
set margin [expr {10 * $site_width}]
set tile_width 121.986
set rows 90
set die_width [expr {round((4 * $tile_width + 3 * 8.0) / $site_width) * $site_width}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/taa_extract/pdn.tcl

# pins
# Descriptors, the write pointer, configuration and monitors come down the channel between
# tiles 1 and 2, so they sit at the centre of the north edge.
set centre [expr {$die_width / 2}]
set control {}
foreach port {clk rst_n scan_en scan_mode scan_in scan_out desc_valid desc_group desc_start wptr_count
  cfg_group_enable mon_overrun_count} {
  lappend control {*}[port_bits $port]
}
place_pin_group north M5 $control [expr {$centre - 24}] [expr {$centre + 24}]

# reader g above its link, link g below its reader
set slice [expr {$die_width / 8}]
set request_valid [port_bits rd_req_valid]
set request_tile [port_bits rd_req_tile]
set request_index [port_bits rd_req_index]
set link_valid [port_bits m_group_tvalid]
set link_ready [port_bits m_group_tready]
set link_last [port_bits m_group_tlast]
set link_data [port_bits m_group_tdata]
for {set group 0} {$group < 8} {incr group} {
  set low [expr {$group * $slice + 1}]
  set high [expr {($group + 1) * $slice - 1}]
  place_pin_group north M5 [concat [lindex $request_valid $group] \
    [lrange $request_tile [expr {2 * $group}] [expr {2 * $group + 1}]] \
    [lrange $request_index [expr {11 * $group}] [expr {11 * $group + 10}]]] $low $high
  place_pin_group south M5 [concat [lindex $link_valid $group] [lindex $link_ready $group] [lindex $link_last $group] \
    [lrange $link_data [expr {64 * $group}] [expr {64 * $group + 63}]]] $low $high
}

# return bus k below tile k
set quarter [expr {$die_width / 4}]
set return_valid [port_bits ret_valid]
set return_reader [port_bits ret_reader]
set return_data [port_bits ret_data]
set return_credit [port_bits ret_credit]
for {set tile 0} {$tile < 4} {incr tile} {
  place_pin_group north M5 [concat [lindex $return_valid $tile] \
    [lrange $return_reader [expr {3 * $tile}] [expr {3 * $tile + 2}]] \
    [lrange $return_data [expr {64 * $tile}] [expr {64 * $tile + 63}]] \
    [lrange $return_credit [expr {8 * $tile}] [expr {8 * $tile + 7}]]] \
    [expr {$tile * $quarter + 1}] [expr {($tile + 1) * $quarter - 1}]
}

# reader slices
# The reader of link g is the kept module whose cells drive m_group_tvalid[g], and it is
# fenced into slice g. The landing, descriptor and other edge registers share a fence at
# the centre, under the descriptor pins and midway along the return buses that they
# broadcast. The global placer needs some core outside every fence, so the fences leave
# out the top row.
set members {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cut [string first / [$inst getName]]
  dict lappend members [expr {$cut > 0 ? [string range [$inst getName] 0 [expr {$cut - 1}]] : ""}] $inst
}
set centre_width 10.8
set core_width [expr {$die_width - 2 * $margin}]
set slice [expr {($core_width - $centre_width) / 8}]
set core_y0 $margin
set core_y1 [expr {$die_height - $margin - $row_height}]
for {set group 0} {$group < 8} {incr group} {
  set name [[port_driver [lindex $link_valid $group]] getName]
  set reader [string range $name 0 [expr {[string first / $name] - 1}]]
  if {$reader eq "" || ![dict exists $members $reader]} {
    error "m_group_tvalid\[$group\] comes from $name, which is in no kept module"
  }
  set x0 [expr {$margin + $group * $slice + ($group > 3 ? $centre_width : 0)}]
  create_fence reader$group [list $x0 $core_y0 [expr {$x0 + $slice}] $core_y1] [dict get $members $reader]
  dict unset members $reader
}
set edge_cells [dict get $members ""]
dict unset members ""
if {[dict size $members]} {
  error "kept modules with no link: [dict keys $members]"
}
set x0 [expr {$margin + 4 * $slice}]
create_fence edge [list $x0 $core_y0 [expr {$x0 + $centre_width}] $core_y1] $edge_cells

write_db $::env(BUILD_DIR)/floorplan.odb
