# Extraction of the routed wires with the resistance of every cut layer
# The kit's extraction rules (rcx_patterns.rules) carry no via resistance, and the
# technology LEF gives the cut layers none either, so an extraction from them alone leaves
# every via at zero ohms. The platform's own RC settings (setRC.tcl) give each cut layer a
# resistance for a single cut; they are put on the technology's cut layers ahead of the
# extraction. The values there are in kilo-ohms, the database takes ohms.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set settings [read $file]
  close $file
  set count 0
  foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $settings] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "cut layer $layer of setRC.tcl is not in the technology"
    }
    $cut setResistance [expr {$kohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "cut layer resistances set on $count layers"
}

proc extract_with_vias {spef} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
