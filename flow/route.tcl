set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
set reports $::env(RESULTS_DIR)/reports

# antennas, repaired and routed again until none is left
proc route_clean {label} {
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/8_route_drc.rpt -or_seed $::route_seed -verbose 1
  for {set round 1} {$round <= $::antenna_rounds} {incr round} {
    set faults [check_antennas -report_file $::env(RESULTS_DIR)/reports/8_antenna_${label}_$round.rpt]
    puts "antenna $label round $round: $faults nets"
    if {$faults == 0} return
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    detailed_route -output_drc $::env(RESULTS_DIR)/reports/8_route_drc.rpt -or_seed $::route_seed -verbose 1
  }
  error "antenna: $faults nets still break the rules after $::antenna_rounds rounds"
}

route_clean routed

# repair on extracted wires, which read a little faster than the estimates and move hold
set rules $::env(PLATFORM_DIR)/$extraction_rules
read_extraction $rules $::env(RESULTS_DIR)/8_route.spef
report_scenes "routed"
with_macro_hold_margin {
  repair_routed $setup_margin $hold_margin $rules $route_seed
}
read_extraction $rules $::env(RESULTS_DIR)/8_route.spef
report_scenes "repaired"
report_hold_at_macros $reports/8_route_macro_hold.rpt
route_clean repaired

check_placement -verbose

write_db $::env(RESULTS_DIR)/8_route.odb
write_def $::env(RESULTS_DIR)/8_route.def
