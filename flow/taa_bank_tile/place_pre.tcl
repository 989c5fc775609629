# passing bus
# Every bit runs straight at the height of its pins. Its input buffer stands in the west
# channel, its flop and inverter in the centre column and its output buffer in the east
# channel, so that no stage drives more than 36 um of M6 over a macro. The cells are placed
# here, ahead of global placement, and kept FIRM.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set inverter_master [$db findMaster INVx3_ASAP7_75t_R]

# free sites by row
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_in_strip {inst strip_x0 strip_x1 y} {
  global row_spans taken dbu
  set width [[$inst getMaster] getWidth]
  set x0 [expr {round($strip_x0 * $dbu)}]
  set x1 [expr {round($strip_x1 * $dbu)}]
  set target [expr {round($y * $dbu)}]
  set rows {}
  foreach span $row_spans {
    lassign $span row_y row_x0 row_x1
    if {$row_x0 <= $x1 && $row_x1 >= $x0} {
      set half_height [expr {[[lindex $span 4] getHeight] / 2}]
      lappend rows [list [expr {abs($row_y + $half_height - $target)}] {*}$span]
    }
  }
  foreach candidate [lsort -integer -index 0 $rows] {
    lassign $candidate distance row_y row_x0 row_x1 orient site
    set site_width [$site getWidth]
    set start [expr {max($x0, $row_x0)}]
    set start [expr {$row_x0 + int(ceil(double($start - $row_x0) / $site_width)) * $site_width}]
    for {set x $start} {$x + $width <= min($x1, $row_x1)} {incr x $site_width} {
      set free 1
      if {[dict exists $taken $row_y]} {
        foreach interval [dict get $taken $row_y] {
          if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        return [expr {$distance / double($dbu)}]
      }
    }
  }
  error "no free site for [$inst getName] near $y um between $strip_x0 and $strip_x1 um"
}

# Below the macros, the buffers stand at the pins instead.
set west_strip {19.26 20.86}
set centre_strip {53.98 57.78}
set east_strip {101.1 102.7}
set band_west_strip {0.54 2.14}
set band_east_strip {119.7 121.44}
set macro_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set offsets {}
set bit 0
foreach in_bit [port_bits pass_in] out_bit [port_bits pass_out] {
  set in_port [$block findBTerm $in_bit]
  set out_port [$block findBTerm $out_bit]
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # the flop behind the input, the inverter ahead of the output
  set in_net [$in_port getNet]
  set loads [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match SDFH* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "$in_bit does not reach one scan flop alone"
  }
  set flop [[lindex $loads 0] getInst]
  set out_net [$out_port getNet]
  set drivers [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set inverter [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || [[[$inverter findITerm A] getNet] getName] ne [[[$flop findITerm QN] getNet] getName]} {
    error "$out_bit is not driven by an inverter from the flop of $in_bit"
  }
  $inverter swapMaster $inverter_master

  # input buffer
  # The buffers are the flow's, like the resizer's, and count as repair cells.
  set in_buffer [odb::dbInst_create $block $buffer_master pass_in_buffer_$bit]
  $in_buffer setSourceType TIMING
  set in_buffered [odb::dbNet_create $block pass_in_buffered_$bit]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $in_buffered
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $in_buffered

  # output buffer
  set out_buffer [odb::dbInst_create $block $buffer_master pass_out_buffer_$bit]
  $out_buffer setSourceType TIMING
  set out_unbuffered [odb::dbNet_create $block pass_out_unbuffered_$bit]
  [lindex $drivers 0] disconnect
  [lindex $drivers 0] connect $out_unbuffered
  [$out_buffer findITerm A] connect $out_unbuffered
  [$out_buffer findITerm Y] connect $out_net

  set below [expr {$y < $macro_bottom - 2.0}]
  lappend offsets [place_in_strip $in_buffer {*}[expr {$below ? $band_west_strip : $west_strip}] $y]
  lappend offsets [place_in_strip $flop {*}$centre_strip $y]
  lappend offsets [place_in_strip $inverter {*}$centre_strip $y]
  lappend offsets [place_in_strip $out_buffer {*}[expr {$below ? $band_east_strip : $east_strip}] $y]
  incr bit
}
global_connect
set offsets [lsort -real $offsets]
puts "passing bus: $bit bits placed, row offset from the pins median [lindex $offsets [expr {[llength $offsets] / 2}]] um, worst [lindex $offsets end] um"
