# Worst setup slack into the tile's SRAM inputs (address, enable, write enable, write
# data), read on the tile's sign-off netlist and slow-corner parasitics with its functional
# SDC. A report for the grant-to-address target, not a check:
#   sta -no_init -no_splash -exit scripts/report_sram_inputs.tcl
# SRAM_NETLIST and SRAM_SPEF name another netlist and its parasitics, such as the late
# change's database before sign-off.
set out build/signoff/taa_bank_tile
set netlist $out/layout/final.v
set spef $out/parasitics/SS.spef
if {[info exists ::env(SRAM_NETLIST)]} {
  set netlist $::env(SRAM_NETLIST)
  set spef $::env(SRAM_SPEF)
}
foreach path [list $netlist $spef] {
  if {![file readable $path]} {
    puts "report_sram_inputs: missing $path"
    exit 1
  }
}
set dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
    SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $dir/asap7sc7p5t_[format $file $vt]
  }
}
read_liberty $dir/fakeram_256x64.lib
read_verilog $netlist
link_design taa_bank_tile
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/taa_bank_tile.func.sdc
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $srams] != 8} {
  puts "report_sram_inputs: [llength $srams] SRAMs found, 8 expected"
  exit 1
}
foreach pins {addr_in* ce_in we_in wd_in*} {
  puts "== $pins"
  report_checks -path_delay max -to [get_pins -of_objects $srams -filter "lib_pin_name =~ $pins"] \
    -format end -digits 1
}
report_checks -path_delay max -to [get_pins -of_objects $srams -filter "lib_pin_name =~ addr_in*"] \
  -format full_clock_expanded -digits 1
