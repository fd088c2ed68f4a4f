source flow/load_scenes.tcl
source flow/procs.tcl
file mkdir $::env(RESULTS_DIR)/reports

# port buffers, and a buffer tree on the test controls
# scan_en and scan_mode are constants under case analysis in both modes, so ordinary repair leaves their nets alone
buffer_ports
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement

set macro_clock_pins [macro_clock_pins]

# the macros are clocked ahead of the registers, built into the tree as skew
# data-out settles 6.4 to 6.6 ns after the clock at the slow corner, so the capture registers gain the advance,
# and the address and data registers, which have several ns in hand, give it up
foreach mode {func shift} {
  set_mode $mode
  set_clock_latency -$macro_clock_advance $macro_clock_pins
}
set_mode func

# clock trees
# the libraries allow a fanout of 8, so leaf clusters hold 8 sinks at most
# the trunk must leave band A through the free east end of the macro walls, so its buffers stand far apart
# the spare gates and flops get their own trees after the domains' trees are built
set spare_clock_pins [detach_spare_clock_pins]
build_clock_trees $cts_cluster_size $cts_buffer_distance $cts_max_skew
build_spare_clock_trees $spare_clock_pins $cts_cluster_size $cts_buffer_distance $spare_clock_buffers
buffer_far_clock_sinks $clock_sink_reach $clock_sink_buffer $spare_sink_buffer
hold_spare_clock_cells

# port budgets from the real mean arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_latencies $::env(RESULTS_DIR)/reports/6_tree_latency.rpt
report_macro_clocks $::env(RESULTS_DIR)/reports/6_tree_macros.rpt
report_scenes "after tree"

# repair at both corners in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
remove_buffer_chains $buffer_chain_length
repair_timing -setup -setup_margin $setup_margin
report_scenes "after setup repair"

with_macro_hold_margin {repair_timing -hold -hold_margin $hold_margin}
report_scenes "after hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes "legalized"
report_hold_at_macros $::env(RESULTS_DIR)/reports/6_tree_macro_hold.rpt

write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
