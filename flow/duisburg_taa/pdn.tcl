add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# A pair about every 7.2 um. The first grid, a pair every 10.8 um, dropped 2.58% at tile
# 3, of which the tile's own grid gave 0.70%; a pair every 5.4 um took 29% of the M7
# tracks, and global route then left 180 edges over capacity under the straps. VDD and
# VSS straps go in pairs, and the pair pitch is stretched so that a pair falls in the
# middle of the rows beside the first and the last tile, whose rails have no other way up
# to M7.
set strap_width 0.544
set strap_spacing 0.5
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set west_centre [expr {($core_x0 + [[[lindex $tile_order 0] getBBox] xMin] / double($dbu) - $halo) / 2}]
set east_centre [expr {([[[lindex $tile_order end] getBBox] xMax] / double($dbu) + $halo + [$core xMax] / double($dbu)) / 2}]
set pairs [expr {round(($east_centre - $west_centre) / 7.2)}]
set pair_pitch [expr {round(1000 * ($east_centre - $west_centre) / $pairs) / 1000.0}]
set pair_offset [expr {round(1000 * ($west_centre - $pair_width / 2 - $core_x0)) / 1000.0}]
puts "M7 pairs: $pairs pitches of $pair_pitch um from $pair_offset um"

# rails, the M7 straps over the whole die and the M8 and M9 mesh for the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $pair_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# pdngen puts V6 cuts 34 nm apart and V8 cuts closer than the deck allows, so both get a
# cut pitch of their own
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions joined from the M7 straps to their M6 supply pins
define_pdn_grid -name partitions -macro -cells {taa_bank_tile taa_extract} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# bump sources
# Bumps of 16 um stand on a 25 um checkerboard, VDD and VSS alternating, so each rail has
# a bump at most 50 um away along a row or a column. Each bump feeds the M9 straps of its
# net under it at three heights, which is how signoff's [power] sources take it.
set bump_pitch 25.0
set bump_size 16.0
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

proc m9_straps {net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  lsort -real -unique $centres
}

set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set sources [dict create VDD {} VSS {}]
set bumps [open $::env(BUILD_DIR)/bumps.csv w]
puts $bumps "net,x,y"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    puts $bumps [format "%s,%.3f,%.3f" $net $x $y]
    set covered 0
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) <= $bump_size / 2} {
        foreach dy {-6.0 0.0 6.0} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
        incr covered
      }
    }
    if {!$covered} {
      error "no $net M9 strap under the bump at $x $y"
    }
  }
}
close $bumps

set fragment [open $::env(BUILD_DIR)/power_sources.toml w]
puts $fragment "# written by flow/duisburg_taa/pdn.tcl from the M9 straps under the bumps"
puts $fragment "\[power\]"
foreach net {VDD VSS} {
  puts $fragment "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $fragment
puts "bumps: $columns x $rows, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
