# Repair on the routed database, in the router's own session, so that its second run
# routes only what changed. Read in a session of its own, a routed database is routed
# again from the guides, over its old wires.
source flow/common/ports.tcl
source flow/common/regions.tcl
source flow/common/port_skew.tcl
source flow/common/changes.tcl
set block [ord::get_db_block]

# parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route_first.spef
read_spef $::env(BUILD_DIR)/route_first.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# connections, masters and locations before the repair
set record [record_design]

global_route -start_incremental

# port registers, ports, then slew and capacitance, then hold and setup
balance_port_registers BUFx2_ASAP7_75t_SL
set clock_ports [lmap clock [all_clocks] {
  lmap port [get_property $clock sources] {get_name $port}
}]
buffer_open_ports BUFx4f_ASAP7_75t_R [concat {*}$clock_ports]
if {[file exists flow/$::env(LEVEL)/repair.tcl]} {
  source flow/$::env(LEVEL)/repair.tcl
}
# A stage may add setup-repair options in ::post_route_setup_args; the partitions and the
# top add none.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -repair_tns 100 {*}[expr {[info exists ::post_route_setup_args] ? $::post_route_setup_args : {}}]

# New and resized cells are legalized with every other cell locked, and the wires of every
# net whose pins changed or moved go, for the router to lay again.
legalize_changed $record
set rerouted [destroy_changed_wires $record]
puts "post-route repair: $rerouted nets to route again"
global_route -end_incremental
global_connect
