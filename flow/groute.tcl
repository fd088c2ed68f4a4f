set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl

# routing capacity by layer
# Metal2 holds the pin access of every row, so it gets the largest cut
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/reports/7_congestion.rpt
estimate_parasitics -global_routing
report_scenes "global route"

# repair on the routes
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
with_macro_hold_margin {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/7_congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes "repaired"
check_placement -verbose
report_hold_at_macros $::env(RESULTS_DIR)/reports/7_groute_macro_hold.rpt

# antenna diodes where the global routes already show a fault
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_groute.odb
write_def $::env(RESULTS_DIR)/7_groute.def
