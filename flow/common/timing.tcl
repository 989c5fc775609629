read_sdc $::env(FUNC_SDC)

# Scan enable is left free in the flow, so shift paths are repaired together with the
# functional ones; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's clock wire is 51 ohm/um, a clock tree on M5 sees 19
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
