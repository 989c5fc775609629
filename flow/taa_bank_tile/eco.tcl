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

# pins of an endpoint list from the patch, as the timer names them
proc endpoint_pins {endpoints} {
  set pins {}
  foreach endpoint $endpoints {
    lassign $endpoint kind key
    switch $kind {
      register {
        if {[dict exists $::register_insts $key]} {
          lappend pins [sta::find_pin [dict get $::register_insts $key]/D]
        }
      }
      gate {
        lappend pins [sta::find_pin $key/ENA]
      }
      sram {
        lappend pins [sta::find_pin $key]
      }
      port {
        lappend pins [sta::find_pin $key]
      }
    }
  }
  return [lsearch -all -inline -not $pins NULL]
}

proc worst_slack {pins delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1] {
    set worst [expr {[$path_end slack] * 1e12}]
  }
  return $worst
}

proc report_changed_paths {stage pins} {
  set setup [worst_slack $pins max slow]
  set hold [worst_slack $pins min fast]
  puts [format "eco %s: changed endpoints %d, worst setup %.1f ps (slow), worst hold %.1f ps (fast)" \
    $stage [llength $pins] $setup $hold]
  return [list $setup $hold]
}

# register instances by the register's name, without the suffix of the cell
proc register_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set names [lindex [split [$inst getName] $] 0] [$inst getName]
    }
  }
  return $names
}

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
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }] [lmap bterm [$net getBTerms] {$bterm getName}]]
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

# the pin that a scan path from this net reaches through buffers: an SI pin or a scan_out port
proc scan_successor {net} {
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
  }
  return NULL
}

# scan chains, traced from the scan inputs
proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "chain\tposition\tinstance\tqn_inverted"
  set chain 0
  while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set position 0
    set next [scan_successor [$input getNet]]
    while {[string match *dbITerm* $next]} {
      set inst [$next getInst]
      puts $file "$chain\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
      incr position
      set next [scan_successor [[$inst findITerm QN] getNet]]
    }
    if {$next eq "NULL"} {
      close $file
      error "eco: scan chain $chain breaks after $position flops"
    }
    puts "scan chain $chain: $position flops, ends on [$next getName]"
    incr chain
  }
  close $file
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
repair_timing -setup -repair_tns 100 -skip_gate_cloning
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
report_changed_paths repaired $eco_pins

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

# wires of every signal net, the changed ones among them
# Read in a session of its own, a routed database is routed again from the guides over
# its old wires (880,220 violations at 30% of the first pass on the extract), so every
# signal wire goes and the router lays the tile again around the unchanged placement.
set rerouted 0
set empty {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[net_pins $net] eq {}} {
    lappend empty $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
# Every wire goes, so the global route is the tile's own, with its layer adjustments and
# rounds. Five incremental rounds with the default adjustments left the router 98,412
# markers after its first pass and 79,034 after its second.
puts "eco: $rerouted nets to route again"
# nets that lost every pin
foreach net $empty {
  odb::dbNet_destroy $net
}
puts "eco: [llength $empty] empty nets removed"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$::env(GRT_ARGS) \
  -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt

global_connect

# The router can stop with DRT-1231 on an untouched pin beside a new cell, whose kept wire
# blocks its access. The wires of every net that meets a cell within 2 um of a new one then
# go too, and the router runs again.
proc route_and_extract {name new_insts} {
  global build
  set arguments [list -output_drc $build/${name}_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$arguments} message]} {
    puts "eco: detailed route stopped ($message), wires beside the new cells go"
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    set bin [expr {10 * $dbu}]
    set bins [dict create]
    foreach inst $new_insts {
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      for {set x [expr {[lindex $area 0] / $bin - 1}]} {$x <= [lindex $area 2] / $bin} {incr x} {
        for {set y [expr {[lindex $area 1] / $bin - 1}]} {$y <= [lindex $area 3] / $bin} {incr y} {
          dict lappend bins "$x $y" $area
        }
      }
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach area [dict get $bins $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    global_route -start_incremental
    dict for {net_name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    puts "eco: [dict size $nets] more nets to route again"
    detailed_route {*}$arguments
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

route_and_extract eco_route $new_insts
set ::register_insts [register_names]
report_changed_paths routed $eco_pins
check_antennas

# cells added and removed against the base
set added 0
set current [dict create]
foreach inst [$block getInsts] {
  dict set current [$inst getName] 1
  if {![dict exists $base_insts [$inst getName]]} {
    incr added
  }
}
set gone 0
dict for {name value} $base_insts {
  if {![dict exists $current $name] && ![regexp {^(FILLER|DECAP)} [lindex $value 0]]} {
    incr gone
  }
}
puts "eco cells: $added added, $gone removed"

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ::register_insts [register_names]
set after_paths [report_changed_paths final $eco_pins]
puts [format "eco changed paths: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  [lindex $before_paths 0] [lindex $after_paths 0] [lindex $before_paths 1] [lindex $after_paths 1]]
report_checks -path_delay max -corner slow -to $eco_pins -group_path_count 10 -format end -digits 1
report_checks -path_delay min -corner fast -to $eco_pins -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -to $eco_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/eco_setup.rpt
report_checks -path_delay min -corner fast -to $eco_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/eco_hold.rpt
write_scan_chains $build/scan_chains.txt
