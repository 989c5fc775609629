set platform_dir $::env(PLATFORM_DIR)
set vt_tags [string map {VT {}} $::env(ASAP7_USE_VT)]
source $platform_dir/liberty_suppressions.tcl

proc read_physical_libraries {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# the SRAM has a typical view only, so both corners read it
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $file $vt $process]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}
