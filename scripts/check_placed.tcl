# usage: CHECK_DB=... CHECK_SDC=... PLATFORM_DIR=... ASAP7_USE_VT=... openroad -no_init -exit scripts/check_placed.tcl
# Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply pin. Prints one line a check and exits 1 on any miss.

set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

foreach name {CHECK_DB CHECK_SDC PLATFORM_DIR ASAP7_USE_VT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL setup: $file is missing"
    exit 1
  }
}

source flow/common/libraries.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints that match nothing
tee -variable sdc_log -quiet [list read_sdc $::env(CHECK_SDC)]
set unmatched [regexp -all -line -inline {^.*(STA-0366|STA-0367|STA-0368|STA-0349|not found).*$} $sdc_log]
verdict sdc/matches [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every name matches"}]

# unconstrained endpoints
set setup_clean [tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}]
set setup_lines [regexp -all -line -inline {^Warning: .*$} $setup_log]
verdict sdc/constrained [expr {$setup_clean == 1 && [llength $setup_lines] == 0}] \
  [expr {[llength $setup_lines] ? [join $setup_lines "; "] : "check_setup is clean"}]

# macros inside the core, placed, fixed and apart
set core [$block getCoreArea]
set boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
verdict placement/macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 4] "; "] : "[llength $boxes] macros legal"}]

# standard cells legal
set placement_error [catch {check_placement -verbose} placement_message]
verdict placement/cells [expr {!$placement_error}] [expr {$placement_error ? $placement_message : "check_placement is clean"}]

# supply pins
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict grid/supplies [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, e.g. [join [lrange $open_supplies 0 4] {, }]" : "every supply pin is connected"}]

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
exit 0
