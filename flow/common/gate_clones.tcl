# A clock gate whose registers spread further than the span gets a clone for each
# cluster of them, placed at the cluster's centre, so that no gated net runs round the
# macro columns. Clusters come from halving the registers along the longer side of their
# box until each fits the span. The clones share the gate's clock, enable and test
# enable. Only gates whose instance name matches the pattern are cloned: a gate whose
# registers feed every macro (the write input and the write queue) keeps one gated net,
# since clones of it on branches of different depth broke hold between its own registers.
proc split_clusters {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 4} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_clusters [lrange $sorted $half end] $span]
}

proc clone_clock_gates {span_um {pattern *}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set clones 0
  set split 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match $pattern [$gate getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set clusters [split_clusters $sinks $span]
    if {[llength $clusters] < 2} {
      continue
    }
    incr split
    set index 0
    foreach cluster $clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
      if {$index == 0} {
        $gate setLocation $x $y
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
        set net [odb::dbNet_create $block [$gated getName]_clone$index]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        if {[$gate getGroup] ne "NULL"} {
          [$gate getGroup] addInst $clone
        }
        incr clones
      }
      incr index
    }
  }
  puts "clock gates cloned: $split gates, $clones clones"
}
