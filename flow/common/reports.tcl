# worst endpoints with their startpoint and logic depth

proc report_limiting_paths {count} {
  puts [format "%9s %6s  %-40s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [[$path_end path] pins]
    set depth 0
    foreach pin $pins {
      if {[sta::pin_direction $pin] ne "output" || [catch {get_cells -of_objects $pin} cell]} {
        continue
      }
      if {![regexp {^(DFF|SDF|ICG|fakeram)} [get_property $cell ref_name]]} {
        incr depth
      }
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    puts [format "%9.1f %6d  %-40s %s" [expr {[$path_end slack] * 1e12}] $depth $start [get_full_name [$path_end pin]]]
  }
}

# worst setup path into the macros, the grant-to-address path of a bank tile
proc report_macro_input_paths {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [sta::find_instance [$inst getName]]
    }
  }
  if {$macros eq {}} {
    return
  }
  report_checks -path_delay max -corner slow -to [get_pins -of_objects $macros -filter "direction == input"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# A picture of the cells and macros, without the supply grid, rails and fences. Cells
# smaller than a pixel are not drawn, so the scale is held at 0.25 um a pixel.
proc save_layout_image {path} {
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Regions false} \
    $path
}
