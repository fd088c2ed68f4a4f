source flow/handoff_load.tcl
set view $::env(HANDOFF_VIEW)

puts [format "views %s: setup wns %.3f ns, hold wns %.3f ns" $view [worst_slack -max] [worst_slack -min]]
foreach side {max min} {
  foreach {label from to} [list inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
    set options [list -path_delay $side -sort_by_slack -group_path_count 1]
    if {$from ne ""} { lappend options -from $from }
    if {$to ne ""} { lappend options -to $to }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths]} {
      puts [format "views %s: %s %s slack %.3f ns at %s" $view $label $side [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
}

write_timing_model -library_name $::env(DESIGN_TOP)_$view -cell_name $::env(DESIGN_TOP) $::env(HANDOFF_LIB)
