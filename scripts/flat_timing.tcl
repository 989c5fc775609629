set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
file delete $report_file
set start [clock seconds]

proc fail {message} {
  puts "flat $::mode $::corner: FAIL, $message"
  exit 1
}

# the report lines of a command, for the checks below
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    return -options $options $result
  }
  return $text
}

# inputs
set process [dict get {slow SS fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[format $pattern $vt $process]
  }
}
# OpenSTA drops the clock arc of an ICG through its when condition once scan_en is held at 1,
# and every register behind a gate then goes unclocked in shift. The SEQ files are read from
# run-time copies without that condition.
set libraries [lmap library $libraries {
  if {[string match *_SEQ_* $library]} {
    file join $::env(FLAT_LIBERTY_DIR) [file tail $library]
  } else {
    set library
  }
}]
lappend libraries $library_dir/fakeram_256x64.lib

set levels {taa_bank_tile taa_extract duisburg_taa}
set copies {taa_bank_tile {u_tile0 u_tile1 u_tile2 u_tile3} taa_extract {u_extract}}
set inputs [concat $libraries $::env(FLAT_SDC)]
foreach level $levels {
  lappend inputs $::env(FLAT_NETLIST_$level) $::env(FLAT_SPEF_$level)
}
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# Run-time copies of the netlists and parasitics, with every slash in a name spelt _x2f_.
# The extract's flat netlist keeps its readers' paths in its names
# (g_reader[2].u_reader/net5056), and its SPEF writes them under the divider |. OpenSTA's
# netlist reader escapes those slashes and its SPEF reader does not, so read under an
# instance path none of those nets was found (662,972 warnings). The names are changed
# alike on both sides, and the SPEF's divider line is left as it is. A netlist comment,
# whose // would be changed too, stops the check.
set copy_dir [file join [file dirname $report_file] inputs-$mode-$corner]
file delete -force $copy_dir
file mkdir $copy_dir
foreach level $levels {
  set netlist $::env(FLAT_NETLIST_$level)
  if {![catch {exec grep -m 1 -n {//} $netlist} comment]} {
    fail "$netlist holds a comment: $comment"
  }
  set netlist_copy [file join $copy_dir $level.v]
  set spef_copy [file join $copy_dir $level.spef]
  if {[catch {exec sed {s#/#_x2f_#g} $netlist > $netlist_copy} text] ||
      [catch {exec sed {/^\*DIVIDER /!s#/#_x2f_#g} $::env(FLAT_SPEF_$level) > $spef_copy} text]} {
    fail "copying the inputs of $level: $text"
  }
  set ::env(FLAT_NETLIST_$level) $netlist_copy
  set ::env(FLAT_SPEF_$level) $spef_copy
}

# libraries
# a timing group on an output port of one SIMPLE cell
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# netlists, partitions first so that their modules are defined when the top links
foreach level $levels {
  read_verilog $::env(FLAT_NETLIST_$level)
}
set link [captured {link_design -no_black_boxes duisburg_taa}]
if {![sta::network_is_linked]} {
  fail "duisburg_taa does not link: [join [lrange [split [string trim $link] \n] 0 4] {; }]"
}
dict for {level instances} $copies {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
      fail "$instance is not a $level from its netlist"
    }
  }
}

# parasitics
# The top's SPEF names the partition pins as instance pins, and each copy of a partition
# gets its own SPEF under its instance path.
proc read_parasitics {file args} {
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} [exec head -n 20 $file] -> divider
  sta::set_path_divider $divider
  if {[catch {captured {read_spef {*}$args $file}} text]} {
    fail "reading $file [join $args]: $text"
  }
  sta::set_path_divider /
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings reading $file [join $args], first: [lindex $warnings 0]"
  }
}
read_parasitics $::env(FLAT_SPEF_duisburg_taa)
dict for {level instances} $copies {
  foreach instance $instances {
    read_parasitics $::env(FLAT_SPEF_$level) -path $instance
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# annotation
# A driver without loads, such as an unused input bit, has no wire to annotate.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  set count 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_load]} {
        continue
      }
      if {[$other is_leaf] || [$other is_top_level_port]} {
        incr count
      }
    }
    $pins finish
  }
  return $count
}

# A partially annotated driver is followed by its unannotated loads, indented once more.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set unloaded {}
set kind ""
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr counted $count
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    if {$kind eq "unannotated" && [load_count $name] == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated "$name ($kind)"
    }
  } elseif {$line ne "" && !($kind ne "" && [regexp {^  \S+$} $line])} {
    fail "report_parasitic_annotation not understood at '$line'"
  }
}
if {$kind eq "" || $counted != [llength $unannotated] + [llength $unloaded]} {
  fail "report_parasitic_annotation not understood: $counted drivers counted, [llength $unannotated] + [llength $unloaded] listed"
}

# untimed registers and endpoints
set untimed [string trim [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]]

# slack
set summary {}
set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers without parasitics"
}
if {$untimed ne ""} {
  lappend failures "unclocked registers or unconstrained endpoints"
}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if {$worst > 1e20} {
    lappend failures "no $check path"
  } elseif {$worst < 0} {
    lappend failures "$check slack [format %.1f $worst] ps"
  }
  dict set summary $check [list $worst $total $violations]
}

# report
set stream [open $report_file w]
puts $stream "flat timing of duisburg_taa, mode $mode, corner $corner\n"
foreach level $levels {
  puts $stream "$level netlist $::env(FLAT_NETLIST_$level)"
  puts $stream "$level parasitics $::env(FLAT_SPEF_$level)"
}
puts $stream "constraints $::env(FLAT_SDC)\n"
dict for {check figures} $summary {
  puts $stream [format "%-6s worst slack %9.1f ps  TNS %10.1f ps  violating endpoints %d" $check {*}$figures]
}
puts $stream "\ndrivers without parasitics: [llength $unannotated]"
foreach name $unannotated {
  puts $stream "  $name"
}
puts $stream "drivers without loads, not annotated: [llength $unloaded]"
foreach name $unloaded {
  puts $stream "  $name"
}
if {$untimed ne ""} {
  puts $stream "\n$untimed"
}
close $stream

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 1
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set stream [open $report_file a]
  puts $stream "\n$check, [llength [lrange $ends 0 4]] worst paths\n"
  close $stream
  sta::redirect_file_append_begin $report_file
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
}

set line [format "flat %s %s: setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps (TNS %.1f ps, %d endpoints), %d s" \
  $mode $corner {*}[dict get $summary setup] {*}[dict get $summary hold] [expr {[clock seconds] - $start}]]
if {[llength $failures]} {
  puts "$line; FAIL, [join $failures {, }]"
  exit 1
}
puts "$line; pass"
