# usage: CHECK_LEVEL=taa_bank_tile CHECK_DB=build/taa_bank_tile/place.odb \
#        openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_SETTINGS (default flow/LEVEL/config.mk) gives the routing layers. A .def database
# also needs the LEFs of any hardened blocks in CHECK_LEFS.

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc skip {name detail} {
  puts "SKIP $name: $detail"
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_of {object} {
  corners [$object getBBox]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# area covered by a set of boxes, each clipped to the clip box
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y0 [expr {max($y0, $cy0)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

proc is_scan_flop {master} {
  regexp {^SDF} [$master getName]
}

proc is_flop {master} {
  regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return $iterm
}

# the port or the unbuffered output that drives a pin, through repeaters and clock gates
proc root_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set next [input_iterm $inst A]
    } elseif {[string match ICG* [$master getName]]} {
      set next [input_iterm $inst CLK]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {$next eq "NULL"} {
      return "[$inst getName] has no input"
    }
    set net [$next getNet]
  }
  return "no root within 64 stages"
}

# the chain elements that a net reaches through repeaters: scan inputs of flops,
# scan outputs of the level and scan inputs of hardened blocks
proc chain_sinks {net} {
  set sinks {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block "[$inst getName]/$pin"]
      } elseif {[is_scan_flop $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[is_repeater $master]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend waiting [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# follows one chain from a net to its end; returns {flops end problem}
proc trace_chain {net} {
  set flops {}
  set seen {}
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {expr {[lindex $sink 0] eq "flop" ? [[lindex $sink 1] getName] : [lindex $sink 1]}}]
      return [list $flops {} "[llength $sinks] chain sinks after [llength $flops] flops: [lrange $names 0 3]"]
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind ne "flop"} {
      return [list $flops $sink {}]
    }
    if {[dict exists $seen $sink]} {
      return [list $flops {} "loop at [$sink getName]"]
    }
    dict set seen $sink 1
    lappend flops $sink
    set out [output_iterm $sink]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      return [list $flops {} "[$sink getName] drives nothing"]
    }
    set net [$out getNet]
  }
}

proc check_chain {label net expected_end clock} {
  global chained
  lassign [trace_chain $net] flops end problem
  if {$problem ne ""} {
    result 0 "scan/$label" $problem
    return
  }
  set clocks {}
  set enables {}
  foreach flop $flops {
    dict set chained $flop 1
    dict incr clocks [root_of [$flop findITerm CLK]]
    dict incr enables [root_of [$flop findITerm SE]]
  }
  set ok [expr {$end eq $expected_end && [llength $flops] > 0 && [dict keys $clocks] eq [list $clock] && [dict keys $enables] eq {scan_en}}]
  result $ok "scan/$label" "[llength $flops] flops to $end (want $expected_end), clocks [dict keys $clocks] (want $clock), enables [dict keys $enables]"
}

# a block port that only joins a top port, through repeaters at most
proc check_feedthrough {label from_net expected} {
  set sinks [chain_sinks $from_net]
  set names [lmap sink $sinks {lindex $sink 1}]
  result [expr {$names eq [list $expected]}] "scan/$label" "reaches [join $names {, }] (want $expected)"
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  $layer getRoutingLevel
}

# MIN_ROUTING_LAYER and MAX_ROUTING_LAYER from make assignments, or from the -signal
# range of set_routing_layers in a Tcl stage
proc routing_layers {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[?:]?=\s*(\S+)\s*$} $line -> end value]} {
      dict set found $end $value
    } elseif {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      dict set found MIN $low
      dict set found MAX $high
    }
  }
  return $found
}

proc check_level {} {
  global dbu failures
  set level $::env(CHECK_LEVEL)

  # targets
  set targets [dict create \
    taa_bank_tile [dict create utilization 52.0 max_layer M6 macros 8 orientations {R180 MX R180 MX} chains 4 \
      sides {clk north rst_n north scan_* north wr_* north cfg_* north mon_* north rd_req_* south ret_* south pass_in* west pass_out* east}] \
    taa_extract [dict create utilization 55.0 max_layer M6 macros 0 chains 4 \
      sides {m_group_* south * north}] \
    duisburg_taa [dict create max_layer M7 chains 22 \
      sides {clk north rst_n north s_sample_* north s_desc_* north scan_* north reg_clk west reg_rst_n west s_axil_* west pass_in* west pass_out* east m_group_* south}]]
  if {![dict exists $targets $level]} {
    error "unknown level $level (want [join [dict keys $targets] {, }])"
  }
  set target [dict get $targets $level]

  # database
  set path $::env(CHECK_DB)
  if {![file isfile $path]} {
    error "no database at $path"
  }
  if {[file extension $path] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
      read_lef $platform/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/fakeram_256x64.lef
    if {[info exists ::env(CHECK_LEFS)]} {
      foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
      }
    }
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [corners [$block getDieArea]]
  set core [corners [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  puts "level $level, die [um $die_x1] x [um $die_y1] um, database $path"

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]

  # utilization
  # This counts the standard cells and taps over the core less the macros and their halos,
  # after scan insertion and before the clock tree and repair, so resizer buffers (source
  # type TIMING) are left out. The 2-point tolerance allows for cell counts that drift
  # between outline updates, and still catches an outline sized before scan, which costs a
  # tile over 3.6 points (its 3,072 return-queue flops alone grow from 0.29 to 0.36 um2).
  if {[dict exists $target utilization]} {
    set halo [expr {2 * $dbu}]
    set blocked [union_area [lmap inst $macros {grow [box_of $inst] $halo}] $core]
    lassign $core x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0) - $blocked}]
    set placed 0.0
    set repair 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[$inst getSourceType] eq "TIMING"} {
        set repair [expr {$repair + $area}]
      } else {
        set placed [expr {$placed + $area}]
      }
    }
    if {$free <= 0} {
      result 0 utilization "no free core area"
    } else {
      set measured [expr {100.0 * $placed / $free}]
      set goal [dict get $target utilization]
      result [expr {abs($measured - $goal) <= 2.0}] utilization [format "%.1f%% (want %.0f%% +- 2), %.1f%% with %.0f um2 of repair cells" \
        $measured $goal [expr {100.0 * ($placed + $repair) / $free}] [expr {$repair / $dbu / $dbu}]]
    }
  } else {
    skip utilization "no utilization target at this level"
  }

  # macro count, keep-outs and orientation
  if {[dict exists $target macros] && [dict get $target macros] > 0} {
    set want [dict get $target macros]
    result [expr {[llength $srams] == $want && [llength $macros] == $want}] macros/count "[llength $srams] fakeram_256x64 of [llength $macros] macros (want $want)"

    set halo [expr {2 * $dbu}]
    foreach inst $srams {
      set zone [grow [box_of $inst] $halo]
      set inside {}
      foreach cell $cells {
        if {[overlaps [box_of $cell] $zone]} {
          lappend inside [$cell getName]
        }
      }
      set given [$inst getHalo]
      set words [expr {$given eq "NULL" ? "no halo set" : "halo [um [expr {-[$given xMin]}]] [um [expr {-[$given yMin]}]] [um [$given xMax]] [um [$given yMax]]"}]
      result [expr {![llength $inside]}] "macros/keepout/[$inst getName]" "[llength $inside] cells within 2 um [lrange $inside 0 2], $words"
    }

    # columns west to east, each with its address end to the south and its pins facing its channel
    set columns {}
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
      set x [[$inst getBBox] xMin]
      if {[llength $columns] && abs($x - [lindex $columns end 0]) < $dbu} {
        lset columns end 1 [concat [lindex $columns end 1] $inst]
      } else {
        lappend columns [list $x $inst]
      }
    }
    set orientations [dict get $target orientations]
    result [expr {[llength $columns] == [llength $orientations]}] macros/columns "[llength $columns] columns (want [llength $orientations])"
    foreach column $columns orientation $orientations side {east west east west} {
      if {$column eq "" || $orientation eq ""} {
        continue
      }
      foreach inst [lindex $column 1] {
        lassign [box_of $inst] x0 y0 x1 y1
        set address [$inst findITerm {addr_in[0]}]
        lassign [box_of $address] ax0 ay0 ax1 ay1
        set facing [expr {$ax1 == $x1 ? "east" : $ax0 == $x0 ? "west" : "inside"}]
        set end [expr {($ay0 + $ay1) < ($y0 + $y1) ? "south" : "north"}]
        set ok [expr {[$inst getOrient] eq $orientation && $facing eq $side && $end eq "south"}]
        result $ok "macros/orientation/[$inst getName]" "[$inst getOrient], pins $facing, address end $end (want $orientation, $side, south)"
      }
    }
  } else {
    skip macros "no SRAM at this level"
  }

  # pin sides
  set sides [dict get $target sides]
  set heights {}
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      result 0 pins/$name "no side is planned for it"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [corners $box]]
        }
      }
    }
    if {![llength $boxes]} {
      result 0 pins/$name "not placed"
      continue
    }
    lassign [lindex $boxes 0] layer box
    lassign $box x0 y0 x1 y1
    set edges {}
    if {$x0 <= $die_x0} { lappend edges west }
    if {$x1 >= $die_x1} { lappend edges east }
    if {$y0 <= $die_y0} { lappend edges south }
    if {$y1 >= $die_y1} { lappend edges north }
    if {$edges ne [list $want]} {
      lappend wrong "$name on [expr {[llength $edges] ? [join $edges +] : {no edge}}] (want $want)"
    }
    if {[regexp {^pass_(in|out)\[(\d+)\]$} $name -> way bit]} {
      dict set heights $bit $way [expr {($y0 + $y1) / 2}]
      dict set heights $bit $way,layer $layer
    }
  }
  result [expr {$count > 0 && ![llength $wrong]}] pins/sides "[llength $wrong] of $count signal pins on the wrong edge [lrange $wrong 0 4]"

  # passing bus straight across
  if {[dict size $heights]} {
    set uneven {}
    set layers {}
    dict for {bit pair} $heights {
      if {![dict exists $pair in] || ![dict exists $pair out] || [dict get $pair in] != [dict get $pair out]} {
        lappend uneven $bit
      }
      dict incr layers [dict get $pair [expr {[dict exists $pair in,layer] ? "in,layer" : "out,layer"}]]
    }
    result [expr {![llength $uneven] && [dict size $heights] == 528}] pins/pass_heights \
      "[llength $uneven] of [dict size $heights] bits with pass_in and pass_out at different heights [lrange $uneven 0 4]"
    if {$level eq "taa_bank_tile"} {
      result [expr {[dict keys $layers] eq {M6}}] pins/pass_layer "pass pins on [dict keys $layers] (want M6)"
    }
  }

  # scan chains
  global chained
  set chained {}
  set chains [dict get $target chains]
  if {$level eq "duisburg_taa"} {
    for {set tile 0} {$tile < 4} {incr tile} {
      for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $tile + $chain}]
        check_feedthrough "scan_in\[$bit\]" [[$block findBTerm "scan_in\[$bit\]"] getNet] "u_tile$tile/scan_in\[$chain\]"
        set pin [[$block findInst u_tile$tile] findITerm "scan_out\[$chain\]"]
        check_feedthrough "u_tile$tile/scan_out\[$chain\]" [$pin getNet] "scan_out\[$bit\]"
      }
    }
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {16 + $chain}]
      check_feedthrough "scan_in\[$bit\]" [[$block findBTerm "scan_in\[$bit\]"] getNet] "u_extract/scan_in\[$chain\]"
      set pin [[$block findInst u_extract] findITerm "scan_out\[$chain\]"]
      check_feedthrough "u_extract/scan_out\[$chain\]" [$pin getNet] "scan_out\[$bit\]"
    }
    check_chain "scan_in\[20\]" [[$block findBTerm {scan_in[20]}] getNet] {scan_out[20]} clk
    check_chain "scan_in\[21\]" [[$block findBTerm {scan_in[21]}] getNet] {scan_out[21]} reg_clk
  } else {
    for {set chain 0} {$chain < $chains} {incr chain} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "scan/scan_in\[$chain\]" "no such port or no net"
        continue
      }
      check_chain "scan_in\[$chain\]" [$bterm getNet] "scan_out\[$chain\]" clk
    }
  }

  # every flop on a chain but the reset synchronizers
  set loose {}
  set plain {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master] && ![dict exists $chained $inst]} {
      lappend loose [$inst getName]
    } elseif {[is_flop $master] && ![is_scan_flop $master]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  set synchronizers [expr {$level eq "duisburg_taa" ? 4 : 0}]
  result [expr {![llength $loose]}] scan/coverage "[dict size $chained] scan flops on chains, [llength $loose] left off [lrange $loose 0 2]"
  set others [lmap entry $plain {expr {[regexp {\(DFFASRHQNx1_ASAP7_75t_[A-Z]+\)$} $entry] ? [continue] : $entry}}]
  result [expr {[llength $plain] == $synchronizers && ![llength $others]}] scan/plain_flops \
    "[llength $plain] non-scan flops (want $synchronizers reset synchronizer flops) [lrange $plain 0 3]"

  # routing layers
  set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level/config.mk"}]
  if {![file isfile $settings]} {
    error "no settings file at $settings"
  }
  set channel [open $settings]
  set text [read $channel]
  close $channel
  set max_layer [dict get $target max_layer]
  set layers [routing_layers $text]
  foreach {end want} [list MIN M2 MAX $max_layer] {
    set name ${end}_ROUTING_LAYER
    set value [expr {[dict exists $layers $end] ? [dict get $layers $end] : ""}]
    if {$value eq ""} {
      result 0 routing/$name "not set in $settings"
    } elseif {[layer_level $value] < 0} {
      result 0 routing/$name "$value in $settings is no routing layer"
    } else {
      result [expr {$value eq $want}] routing/$name "$value in $settings (want $want)"
    }
  }
  set top_level [layer_level $max_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result [expr {![llength $high]}] routing/pins "[llength $high] signal pins above $max_layer [lrange $high 0 3]"
  set routed 0
  set high {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin [$net getWire]
    set operation [$decoder next]
    while {$operation != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
      set operation [$decoder next]
    }
  }
  if {$routed} {
    result [expr {![llength $high]}] routing/wires "[llength $high] of $routed routed signal nets above $max_layer [lrange $high 0 3]"
  } else {
    skip routing/wires "no signal net is routed yet"
  }
}

if {[catch check_level message]} {
  puts "FAIL check: $message"
  exit 1
}
if {$failures} {
  puts "floorplan check of $::env(CHECK_LEVEL): $failures failed"
  exit 1
}
puts "floorplan check of $::env(CHECK_LEVEL): all passed"
