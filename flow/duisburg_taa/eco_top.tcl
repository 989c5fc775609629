# The late change reuses the top as signed off. Its database is read again from the top's
# DEF over the changed tile's abstract, so that it holds the new tile master; netlist,
# placement, wiring and pins are those of the top's sign-off.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag [string map {VT {}} $::env(ASAP7_USE_VT)] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(TILE_VIEWS)/taa_bank_tile.lef
read_lef $::env(EXTRACT_VIEWS)/taa_extract.lef
read_def $::env(TOP_DEF)
write_db $::env(BUILD_DIR)/final.odb
puts "eco top: [llength [[ord::get_db_block] getInsts]] instances read from $::env(TOP_DEF) over $::env(TILE_VIEWS)/taa_bank_tile.lef"
