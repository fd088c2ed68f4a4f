# estimates take the extraction rules, so placement and global routes read as the extraction will
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# clock trees, with the macro clock pin latencies built in as skew
proc build_clock_trees {cluster_size buffer_distance max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size \
    -distance_between_buffers $buffer_distance \
    -max_skew $max_skew \
    -latency_as_skew
}

# setup, hold and limits repaired on extracted wires, with routing and extraction again after each round
# the test controls are constants under case analysis, so their nets are named for the limit repair
proc repair_routed {setup_margin hold_margin rules seed} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -or_seed $seed] \
    -design_args [list -case_ports]
}

# hold repaired at the ends under the margin alone, aimed the given time past it; by default laypnr's hold repair
# also keeps slack in hand at ends that meet the margin
proc repair_hold_missed {hold_margin beyond} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -hold_beyond $beyond
}
