add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the M6 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# A pair at each end of the rows in the three channels between the macro columns. The
# 5.4 um straps left up to 5.2 um of rail between a channel's last cell and its nearest
# M2-to-M5 stack, and the tile's worst drops (1.13% and 0.64%) stood at those row ends.
# The rows in a channel run from one macro's halo to the next, one column pitch apart.
set column_pitch [expr {$macro_width + $channel}]
set core_x0 [expr {[[$block getCoreArea] xMin] / 1000.0}]
set channel_west [expr {$margin + $macro_width + $halo}]
set channel_east [expr {$margin + $column_pitch - $halo}]
set edge_offset 0.3
set pair_width [expr {0.12 + 0.072 + 0.12}]
foreach offset [list [expr {$channel_west + $edge_offset - $core_x0}] \
    [expr {$channel_east - $edge_offset - $pair_width - $core_x0}]] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $column_pitch \
    -offset [format %.3f $offset] -number_of_straps 3
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the M5 straps cross the macros' M4 supply rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
