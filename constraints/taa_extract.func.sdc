set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan held off in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written without a driver on the clock pin, because write_timing_model
# would fold its delay into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reset from the top's station register
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 250 [get_ports rst_n]

# read requests and returns
set_output_delay {*}$core -min 0 [get_ports {rd_req_valid rd_req_tile rd_req_index ret_credit}]
set_output_delay {*}$core -max 250 [get_ports {rd_req_valid rd_req_tile rd_req_index ret_credit}]
set_input_delay {*}$core -min 0 [get_ports {ret_valid ret_reader ret_data}]
set_input_delay {*}$core -max 250 [get_ports {ret_valid ret_reader ret_data}]

# window commands and write pointer
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_group desc_start wptr_count}]
set_input_delay {*}$core -max 250 [get_ports {desc_valid desc_group desc_start wptr_count}]

# configuration and overrun counts
set_input_delay {*}$core -min 0 [get_ports cfg_group_enable]
set_input_delay {*}$core -max 250 [get_ports cfg_group_enable]
set_output_delay {*}$core -min 0 [get_ports mon_overrun_count]
set_output_delay {*}$core -max 250 [get_ports mon_overrun_count]

# group outputs
# m_group_tready is not registered here, since it drives the select of each link's skid
# buffer directly. It gets the top's 420 ps plus the short wire to the south edge.
set_input_delay {*}$core -min 0 [get_ports m_group_tready]
set_input_delay {*}$core -max 440 [get_ports m_group_tready]
set_output_delay {*}$core -min 0 [get_ports {m_group_tvalid m_group_tdata m_group_tlast}]
set_output_delay {*}$core -max 440 [get_ports {m_group_tvalid m_group_tdata m_group_tlast}]

# scan chains
# The scan flops check SI whatever scan_en is, so the chain ports are timed in func too.
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_input_delay {*}$core -max 250 [get_ports scan_in]
set_output_delay {*}$core -min 0 [get_ports scan_out]
set_output_delay {*}$core -max 250 [get_ports scan_out]
