source flow/common/cell_counts.tcl
source flow/common/utilization.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. The SDFH has the
# same single QN output; odb swaps only masters with equal pins, so the flop is created anew
# under its old name. Flops with an asynchronous set or reset (DFFASRHQN) stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "$name.unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan flops: $swapped"

report_cell_mix
report_utilization
write_db $::env(BUILD_DIR)/scan.odb
