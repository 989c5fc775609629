# Repeater chains that leave the south channel
# The first global route of the top laid some of the request station's nets to the tiles
# over a tile on M7, along the north band and back down, and the long-wire repair that
# follows it put its repeaters along that route: 26 chains of 46 BUFx16f-class repeaters
# in the north band, each driven from the south channel and loading only pins there
# (grt.odb of 2026-12-27 16:03). One of them took u_tile2/rd_req_valid[1] to 1.14 ns of
# slew at sign-off (18:29 to 19:42). Each chain is taken out here and its net is laid
# again along the channel, with a repeater every 80 um from its driver towards its far
# loads.

proc south_channel_y {iterm} {
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2000.0}
}

proc is_plain_buffer {inst} {
  expr {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]}
}

# chains of buffers above y_limit whose head is driven from below y_channel and whose
# loads all stand below y_channel
proc detour_chains {y_limit y_channel} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![is_plain_buffer $inst] || [[$inst getBBox] yMin] / 1000.0 < $y_limit} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [south_channel_y $driver] > $y_channel
        || ([is_plain_buffer [$driver getInst]] && [[[$driver getInst] getBBox] yMin] / 1000.0 >= $y_limit)} {
      continue
    }
    set members [list $inst]
    set frontier [list $inst]
    set loads {}
    set inside 1
    while {$frontier ne {}} {
      set next {}
      foreach buffer $frontier {
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[is_plain_buffer $load] && [[$load getBBox] yMin] / 1000.0 >= $y_limit} {
            lappend members $load
            lappend next $load
          } else {
            lappend loads $iterm
            if {[south_channel_y $iterm] > $y_channel} {
              set inside 0
            }
          }
        }
      }
      set frontier $next
    }
    if {$inside && $loads ne {}} {
      lappend chains [list $input $members $loads]
    }
  }
  return $chains
}

# repeaters from the driver towards the far loads, every step um on each side; they are
# made in the database, as the reset delays are, since insert_buffer stops in the
# legalizer (signal 8) before the first detailed placement of the session
proc lay_along_channel {net step buffer_cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set box [$driver getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set added 0
  foreach side {-1 1} {
    set current $net
    set x $x0
    while {1} {
      set far {}
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin_box [$iterm getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
        if {$side * ($px - $x) > $step} {
          lappend far $iterm
        }
      }
      if {$far eq {}} {
        break
      }
      set x [expr {$x + $side * $step}]
      set name ${prefix}_$::detour_repeaters
      set repeater [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$repeater findITerm A] connect $current
      [$repeater findITerm Y] connect $output
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}]
      $repeater setPlacementStatus PLACED
      set current $output
      incr ::detour_repeaters
      incr added
    }
  }
  return $added
}

# every chain out, every net laid again
proc relay_detours {y_limit y_channel step buffer_cell} {
  set chains [detour_chains $y_limit $y_channel]
  set members {}
  foreach chain $chains {
    lappend members {*}[lmap inst [lindex $chain 1] {$inst getName}]
  }
  puts "detour chains: [llength $chains] with [llength $members] repeaters above $y_limit um"
  if {$members eq {}} {
    return
  }
  # the driver of each chain, found again after the chains are gone
  set drivers {}
  foreach chain $chains {
    foreach iterm [[lindex $chain 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set cells {}
  foreach name $members {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {[llength $cell] != 1} {
      error "detour repeater $name not found in the timing graph"
    }
    lappend cells $cell
  }
  # remove_buffers with an empty list would take every buffer out
  remove_buffers {*}$cells
  set ::detour_repeaters 0
  set block [ord::get_db_block]
  foreach pair $drivers {
    lassign $pair inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set added [lay_along_channel $net $step $buffer_cell detour_relay]
    puts "[$net getName]: [expr {[llength [$net getITerms]] - 1}] loads left on the driver, $added repeaters along the channel"
  }
}

# signal nets whose pins all stand below y_channel and whose global route guides reach
# above y_limit
proc nets_out_of_channel {y_limit y_channel} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set top 0
    foreach iterm [$net getITerms] {
      set top [expr {max($top, [[$iterm getBBox] yMax])}]
    }
    if {$top / 1000.0 > $y_channel} {
      continue
    }
    set reach 0
    foreach guide [$net getGuides] {
      set reach [expr {max($reach, [[$guide getBox] yMax])}]
    }
    if {$reach / 1000.0 > $y_limit} {
      lappend found $net
    }
  }
  return $found
}
