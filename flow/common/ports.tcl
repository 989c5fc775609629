# A buffer at every port that switches. An input gets one ahead of its loads and an output
# one behind its driver, placed at the pin and legalized later. Clock ports, unread inputs
# and ports that already meet a single buffer are left alone. Returns the new buffers.
proc buffer_open_ports {buffer_cell clock_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set core [$block getCoreArea]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in $clock_ports || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {$input} {
      if {$loads eq {} || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
        continue
      }
      if {[llength [$net getBTerms]] > 1} {
        continue
      }
    } else {
      if {$drivers eq {} || [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        continue
      }
      if {[string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        continue
      }
    }

    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_buffer_${index}_net]
    if {$input} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      foreach iterm $drivers {
        $iterm disconnect
        $iterm connect $inner
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }

    # at the pin, inside the core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts "port buffer [$buffer getName] on $name"
  }
  return $buffers
}
