set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
set reports $::env(RESULTS_DIR)/reports

route_clean 8_route routed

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
route_clean 8_route repaired

check_placement -verbose

write_db $::env(RESULTS_DIR)/8_route.odb
write_def $::env(RESULTS_DIR)/8_route.def
