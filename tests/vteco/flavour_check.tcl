# The threshold-voltage ECO's own check (check_flavour_changes in flow/common/vt_eco.tcl)
# on the tile's placed database: a swap to another flavour of the same cell must pass and
# be counted, and a swap to another size of cell must stop the check.
source flow/common/vt_eco.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# one logic cell of each kind of change: the first inverter of size 2 that has an x3
set good ""
set bad ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^INVx2_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    if {$good eq ""} {
      set good $inst
    } elseif {$bad eq ""} {
      set bad $inst
      break
    }
  }
}
if {$good eq "" || $bad eq ""} {
  error "vt eco check: no two INVx2 cells in $::env(CHECK_DB)"
}
set db [ord::get_db]
set good_master [[$good getMaster] getName]
set other [expr {[vt_flavour $good_master] eq "R" ? "L" : "R"}]
$good swapMaster [$db findMaster [vt_master $good_master $other]]
set swapped [check_flavour_changes $before]
if {$swapped != 1} {
  error "vt eco check: one flavour swap counted as $swapped"
}
puts "vt eco check: a flavour swap passes ($good_master to [vt_master $good_master $other])"
set bad_master [[$bad getMaster] getName]
$bad swapMaster [$db findMaster [string map {INVx2 INVx3} $bad_master]]
if {![catch {check_flavour_changes $before} message]} {
  error "vt eco check: a swap from $bad_master to another size passed"
}
puts "vt eco check: a size swap fails as expected: $message"
