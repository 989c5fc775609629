# Passing-bus pin order for the beam controller and the beamformer: one line for each
# pin, with its centre in um from the die's lower left corner.

source flow/common/pins.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

set path $::env(BUILD_DIR)/pass_pin_order.csv
set file [open $path.partial w]
puts $file "port,bit,edge,layer,x_um,y_um"
foreach {port edge} {pass_in west pass_out east} {
  set bits [port_bits $port]
  if {[llength $bits] != 528} {
    error "$port has [llength $bits] bits, not 528"
  }
  foreach name $bits {
    set pins [[$block findBTerm $name] getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
      error "$name has no placed pin"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set at [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$at} {
      error "$name is not on the $edge edge"
    }
    regexp {\[(\d+)\]$} $name -> bit
    puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $port $bit $edge [[$box getTechLayer] getName] $x $y]
  }
}
close $file
file rename -force $path.partial $path
puts "wrote $path"
