package require json
source flow/common/libraries.tcl
source flow/common/cell_counts.tcl

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
source flow/common/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set build $::env(BUILD_DIR)

set file [open $build/patch.json]
set patch [json::json2dict [read $file]]
close $file

source flow/taa_bank_tile/eco_procs.tcl

# timing of the routed base
read_spef $::env(ECO_BASE_SPEF)
set ::register_insts [register_names]
set changed [dict get $patch changed]
set changed_pins [endpoint_pins $changed]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before_paths [report_changed_paths before $changed_pins]

# state of the base, to find new cells and rewired nets later
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set base_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set base_pins [$net getName] [net_pins $net]
  }
}

remove_fillers

# old cones that only the changed endpoints used
set removed 0
foreach name [dict get $patch removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  odb::dbInst_destroy $inst
  incr removed
}

# new cones and registers
foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists in the base"
  }
  odb::dbNet_create $block $name
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
set new_insts {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin net} [dict get $cell pins] {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_insts $inst
}
set new_flops {}
foreach register [dict get $patch added_registers] {
  regexp {x([0-9]+)_ASAP7_75t_([A-Z]+)$} [dict get $register master] -> drive vt
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [dict get $register name]]
  [$inst findITerm D] connect [find_net [dict get $register D]]
  [$inst findITerm QN] connect [find_net [dict get $register QN]]
  lappend new_insts $inst
  lappend new_flops $inst
}

# endpoints moved onto the new cones
foreach connection [dict get $patch connect] {
  set net [find_net [dict get $connection net]]
  if {[dict exists $connection port]} {
    set bterm [$block findBTerm [dict get $connection port]]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[$block findInst [dict get $connection instance]] findITerm [dict get $connection pin]]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco patch: [llength [dict get $patch cells]] cells and [llength $new_flops] registers added, $removed cells removed"

# New cells start at the centre of the placed pins that they connect to. Cells that only
# meet other new cells take their places from those in later rounds.
proc pin_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [dict get $placed [$other_inst getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$xs eq {}} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set centre [pin_centre $inst $placed]
    if {$centre ne {}} {
      dict set placed [$inst getName] $centre
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Placed at the centres of their pins, the new cells pile up where the arbiter's nets meet:
# legalized from there with the base locked, the first route left 50,259 markers, four
# times the tile's own, most of them in the south-west. With ECO_SPREAD = 1 the placer
# spreads the new cells over the free sites near those centres, every base cell fixed.
report_eco_density "at the pin centres" $new_insts
if {$::env(ECO_SPREAD)} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -skip_initial_place -density $::env(ECO_DENSITY) -skip_io
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_eco_density "spread" $new_insts
}

# clock, scan enable and scan chain of the new registers
proc clock_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc distance {inst x y} {
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

write_scan_chains $build/base_scan_chains.txt

set clock_nets [dict create]
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend chain_flops $inst
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] [clock_gated $net]
    }
  }
}
foreach flop $new_flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_free ""
  foreach inst $chain_flops {
    set gap [distance $inst $x $y]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $inst]
    }
    if {![dict get $clock_nets [[[$inst findITerm CLK] getNet] getName]]
        && ($nearest_free eq "" || $gap < [lindex $nearest_free 0])} {
      set nearest_free [list $gap $inst]
    }
  }
  set neighbour [lindex $nearest 1]
  set leaf [lindex $nearest_free 1]
  [$flop findITerm CLK] connect [[$leaf findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  # into the chain right after the nearest chain flop
  set successor [scan_successor [[$neighbour findITerm QN] getNet]]
  if {$successor eq "NULL"} {
    error "eco: no scan successor of [$neighbour getName]"
  }
  set scan_net [$successor getNet]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_net
  puts "eco register [$flop getName]: clock [[[$leaf findITerm CLK] getNet] getName], scan after [$neighbour getName]"
}

write_scan_chains $build/scan_chains.txt

set ::register_insts [register_names]
set eco_pins [endpoint_pins $changed]
foreach flop $new_flops {
  lappend eco_pins [sta::find_pin [$flop getName]/SI]
}

# Repair touches only the new cells and the rewired nets between them and the registers,
# clock gates and SRAMs, whose masters it cannot change. Every other cell and wire of the
# signed-off tile stays as it was. It is judged on placement parasitics, which spares a
# second round of routing.
estimate_parasitics -placement
report_changed_paths placed $eco_pins
proc fixed_master {inst} {
  regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && ![fixed_master $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set frozen [expr {[$net getSigType] in {POWER GROUND CLOCK} || ([dict exists $base_pins $name]
    && [dict get $base_pins $name] eq [net_pins $net])}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      set frozen 1
    }
  }
  if {$frozen} {
    $net setDoNotTouch 1
  }
}
repair_design
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_gate_cloning
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# Pin swaps can reach a frozen net through a new cell (ODB-0372 on one spread placement).
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_pin_swap
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
report_changed_paths repaired $eco_pins

# Hold at the new registers' scan inputs: each net there comes from the base's scan path,
# whose buffers repair may not touch (RSZ-0064 left -19.3 ps), so delay cells go in at
# the pin, up to four a register.
set hold_cells 0
foreach flop $new_flops {
  set box [$flop getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set round 0} {$round < 4} {incr round} {
    set pin [sta::find_pin [$flop getName]/SI]
    set slack [worst_slack [list $pin] min fast]
    if {$slack eq "" || $slack >= $::env(HOLD_MARGIN)} {
      break
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -location $location \
      -buffer_name eco_scan_hold_$hold_cells -net_name eco_scan_hold_net_$hold_cells
    incr hold_cells
  }
}
foreach inst [$block getInsts] {
  if {[string match eco_scan_hold_* [$inst getName]] && $inst ni $new_insts} {
    lappend new_insts $inst
  }
}
puts "eco: $hold_cells delay cells at the new registers' scan inputs"
report_changed_paths "scan hold" $eco_pins

# New cells are legalized with every base cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_eco_density "legalized" $new_insts

# the second stage reads the placed database and this state
write_db $build/placed.odb
set state [open $build/placed_state.tcl w]
puts $state [list set before_paths $before_paths]
puts $state [list set new_inst_names [lmap inst $new_insts {$inst getName}]]
puts $state [list set new_flop_names [lmap inst $new_flops {$inst getName}]]
puts $state [list set base_insts $base_insts]
close $state
