set_units -time ps -capacitance fF

# tester clocks
# In shift the tester drives both clock pins at 100 MHz in phase. Each is declared on its own
# pin, so paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# the clk and reg_clk pins may be 30 ps apart
set_clock_uncertainty -setup 58 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 58 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks reg_clk] -to [get_clocks clk]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and get 10%. They are seen here only when the top is
# read flat, since the hardened tiles hold them.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# chains shifting, reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written without a driver on the clock pins, because write_timing_model
# would fold its delay into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# tester budget
# Every port gets 2 ns in and out, a fifth of the shift period. With the synchronizers
# bypassed, rst_n and reg_rst_n are ordinary tester inputs on their own clocks.
set register_inputs [concat [get_ports -filter "direction == input" s_axil_*] [get_ports {reg_rst_n scan_in[21]}]]
set register_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports {scan_out[21]}]]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $register_inputs && [get_full_name $port] ni {scan_en scan_mode}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $register_outputs} {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 2000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 2000 $core_outputs
set_input_delay {*}$register -min 0 $register_inputs
set_input_delay {*}$register -max 2000 $register_inputs
set_output_delay {*}$register -min 0 $register_outputs
set_output_delay {*}$register -max 2000 $register_outputs
