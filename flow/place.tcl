source flow/load.tcl
source flow/procs.tcl

# first placement, for the chain order
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# timed placement of the stitched netlist
global_placement -timing_driven -skip_initial_place -density $place_density

# constraint checks
check_endpoints $::env(RESULTS_DIR)/4_place_unconstrained.rpt

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
