set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
# reg_clk is clk divided by two outside the block, with its rising edges on rising clk edges.
# It is declared on its own pin and not as a generated clock, because no path leads from the
# clk pin to the reg_clk pin and OpenSTA then reports the generated clock as unconnected.
create_clock -name reg_clk -period 1886 -waveform {0 943} [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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

# scan held off, reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# sample input
set_input_delay {*}$core -min 0 [get_ports {s_sample_tvalid s_sample_tdata}]
set_input_delay {*}$core -max 380 [get_ports {s_sample_tvalid s_sample_tdata}]
set_output_delay {*}$core -min 0 [get_ports s_sample_tready]
set_output_delay {*}$core -max 380 [get_ports s_sample_tready]

# descriptors
set_input_delay {*}$core -min 0 [get_ports {s_desc_tvalid s_desc_tdata s_desc_tlast}]
set_input_delay {*}$core -max 500 [get_ports {s_desc_tvalid s_desc_tdata s_desc_tlast}]
set_output_delay {*}$core -min 0 [get_ports s_desc_tready]
set_output_delay {*}$core -max 500 [get_ports s_desc_tready]

# group outputs
set_input_delay {*}$core -min 0 [get_ports m_group_tready]
set_input_delay {*}$core -max 420 [get_ports m_group_tready]
set_output_delay {*}$core -min 0 [get_ports {m_group_tvalid m_group_tdata m_group_tlast}]
set_output_delay {*}$core -max 420 [get_ports {m_group_tvalid m_group_tdata m_group_tlast}]

# passing bus
set_input_delay {*}$core -min 0 [get_ports pass_in]
set_input_delay {*}$core -max 470 [get_ports pass_in]
set_output_delay {*}$core -min 0 [get_ports pass_out]
set_output_delay {*}$core -max 470 [get_ports pass_out]

# register interface
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$register -min 0 $axil_inputs
set_input_delay {*}$register -max 850 $axil_inputs
set_output_delay {*}$register -min 0 $axil_outputs
set_output_delay {*}$register -max 850 $axil_outputs

# scan chains
# The scan flops check SI whatever scan_en is, so the chain ports are timed in func too.
# Chain 21 holds the reg_clk flops and every other chain the clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core -max 250 [get_ports $core_scan_in]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_input_delay {*}$register -min 0 [get_ports {scan_in[21]}]
set_input_delay {*}$register -max 250 [get_ports {scan_in[21]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[21]}]
set_output_delay {*}$register -max 250 [get_ports {scan_out[21]}]

# resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only the two-flop synchronizers
# while scan_mode is 0. Their delay to the synchronizers is bounded to one clk period, and
# they get no hold check because the second flop takes the release.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
