# Views of a hardened partition for the top: the LEF abstract, or the Liberty model of one
# corner. Each corner is written in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output, which hides hold at the top.

set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set kind $::env(VIEW_KIND)
set view_dir $::env(VIEW_DIR)
source $platform_dir/liberty_suppressions.tcl

read_db $::env(VIEW_DB)

# abstract
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  exit
}

# libraries of the corner
set process [dict get {slow SS typical TT fast FF} $kind]
foreach vt $::env(ASAP7_USE_VT) {
  foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $file $vt $process]
  }
}
# the SRAM has a typical view only
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(TILE_VIEWS)]} {
  read_liberty $::env(TILE_VIEWS)/taa_bank_tile_$kind.lib
  read_liberty $::env(EXTRACT_VIEWS)/taa_extract_$kind.lib
}

# The partition's own SDC, read with TIMING_VIEW set so that the clock pin has no driving
# cell, whose delay write_timing_model would add to every arc.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(FUNC_SDC)

# parasitics
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  error "routed database without its parasitics $::env(VIEW_SPEF)"
} else {
  estimate_parasitics -placement
}

# register arrival behind the clock pin, for the top's clock trunk
source /opt/signoff/sdc.tcl
set latency [open $view_dir/${level}_$kind.latency w]
foreach clock [get_clocks *] {
  puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

# The model must not hold the source latency of the partition's clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$kind -cell_name $level $view_dir/${level}_$kind.lib

# Input slew limit of the model
# write_timing_model gives each input check a single value, taken with the SDC's driving
# cell (BUFx4_ASAP7_75t_R) on the pin, so the model does not see the slew that the top
# brings. A top net that reached tile 3 with 1.46 ns of slew (sign-off of 2026-12-27 12:32
# to 13:48) cost 220 ps more in flat timing than against the model, and nothing limited
# it, since the model's pins had no max_transition. Every input pin of the model now
# carries the limit below, so that the top's repair buffers such nets and its sign-off
# checks them. 150 ps is under half of the library's 320 ps, since the first cells behind
# the pins are port and hold buffers, whose delay grows with the slew; how far the
# single-value checks then stand from the partition's own timing is read in flat timing.
set input_slew_limit 150
set model_file $view_dir/${level}_$kind.lib
set channel [open $model_file r]
set model [read $channel]
close $channel
set limited [regsub -all {(\n( *)direction : input;)} $model "\\1\n\\2max_transition : $input_slew_limit;" model]
if {$limited == 0} {
  error "no input pin in $model_file"
}
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
puts "view $model_file: max_transition $input_slew_limit ps on $limited input pins and buses"
puts "view $view_dir/${level}_$kind.lib from $::env(VIEW_DB), clock tree built: $::clock_tree_built, routed: $routed"
