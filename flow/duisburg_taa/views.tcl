foreach corner {slow fast} {
  read_liberty -corner $corner $::env(TILE_VIEWS)/taa_bank_tile_$corner.lib
  read_liberty -corner $corner $::env(EXTRACT_VIEWS)/taa_extract_$corner.lib
}
