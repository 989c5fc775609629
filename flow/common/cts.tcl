source flow/common/libraries.tcl
source flow/common/cell_counts.tcl
source flow/common/reports.tcl
source flow/common/regions.tcl
source flow/common/gate_clones.tcl

read_db $::env(BUILD_DIR)/place.odb
source flow/common/timing.tcl
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# flops. They are taken off here, and each gets a driver of its own fed from the net above
# the nearest leaf buffer of the register tree. The SRAM is then clocked one buffer ahead
# of the flops around it, which pays part of its 50 ps hold on every input out of the
# setup slack of the address path, and its large clock pin slows no leaf.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

if {[info exists ::env(GATE_SPAN)] && $::env(GATE_SPAN) ne ""} {
  clone_clock_gates $::env(GATE_SPAN) $::env(GATE_PATTERN)
  detailed_placement
}

# register tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -repair_clock_nets

# SRAM clock pins onto the nearest leaf of the ungated register tree
proc nearest_leaf {x y pattern} {
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  set sram [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf $x $y "clkbuf_leaf_*_[$old_net getName]_regs"]
  if {$leaf eq ""} {
    error "no leaf buffer of [$old_net getName]_regs for $sram"
  }
  set driver [odb::dbInst_create $block [$leaf getMaster] sram_clock_[regsub -all {[^A-Za-z0-9]+} $sram _]]
  set net [odb::dbNet_create $block [$driver getName]_net]
  $net setSigType CLOCK
  $driver setLocation {*}[$leaf getLocation]
  $driver setPlacementStatus PLACED
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} {
    error "leaf [$leaf getName] of $sram has no buffer above it"
  }
  [$driver findITerm A] connect [[[$parent getInst] findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  puts "SRAM $sram driven beside [$leaf getName], from the input of [[$parent getInst] getName]"
}
global_connect

# timing with the built tree
# The port budgets count from the mean register arrival, so the SDC is read again once the
# tree exists.
set ::clock_tree_built 1
source flow/common/timing.tcl
estimate_parasitics -placement
report_clock_latency -digits 1 -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree builder's delay buffers (BUFx12f) came out stacked on neighbouring rows at
# one x, and the rail between them and the nearest M5 strap carried their current: the
# tile's worst IR drop (1.13%) stood there. Each buffer within 2 um of one already kept
# moves six rows up or down from it, and padding keeps other cells a few sites away.
set delay_buffers [lmap inst [$block getInsts] {
  expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]}
}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kept {}
foreach inst $delay_buffers {
  lassign [$inst getLocation] x y
  set step 0
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $kept {
      lassign $other other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) < 2 * $dbu} {
        incr step
        set y [expr {[lindex [$inst getLocation] 1] + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * round(1.62 * $dbu)}]
        set moved 1
        break
      }
    }
  }
  if {$step > 0} {
    $inst setLocation $x $y
  }
  lappend kept [list $x $y]
}
if {[llength $delay_buffers] > 0} {
  set_placement_padding -instances [lmap inst $delay_buffers {$inst getName}] -left 8 -right 8
  puts "delay buffers spread: [llength $delay_buffers]"
}

# repair at both corners
release_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -verbose
# The hold buffers (HB) are free for hold repair only, since each does the work of two or
# three BUFx2 and the hold paths are many short scan and SRAM inputs.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cell_mix
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_limiting_paths 10
report_macro_input_paths
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
write_db $::env(BUILD_DIR)/cts.odb
