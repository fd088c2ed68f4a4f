set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
read_extraction $::env(PLATFORM_DIR)/$extraction_rules $::env(FAULT_DIR)/8_resize.spef

# a bad input for the limit check: every driver of a macro input at the smallest drive of its function
set weakened 0
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]] {
      if {[regexp {^(sg13g2_\w+)_(\d+)$} [get_property $driver ref_name] all function drive] && $drive > 1} {
        replace_cell $driver ${function}_1
        incr weakened
      }
    }
  }
}
puts "resize fault: $weakened macro input drivers at their smallest drive"
check_limits $::env(FAULT_DIR)/limits.rpt
