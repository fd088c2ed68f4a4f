source flow/load.tcl

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_detail.odb
write_def $::env(RESULTS_DIR)/5_detail.def
write_verilog $::env(RESULTS_DIR)/5_detail.v
