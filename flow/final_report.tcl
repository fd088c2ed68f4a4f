set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
set reports $::env(RESULTS_DIR)/reports

read_extraction $::env(PLATFORM_DIR)/$extraction_rules $::env(RESULTS_DIR)/9_final.spef
report_scenes "extracted"

# paths and limits of every scene
set out $reports/9_final_timing.rpt
file delete $out
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 5 -format end -digits 3 >> $out
  report_checks -scene $scene -path_delay min -group_path_count 5 -format end -digits 3 >> $out
  report_checks -scene $scene -path_delay max -digits 3 -fields {slew cap fanout} >> $out
  report_checks -scene $scene -path_delay min -digits 3 -fields {slew cap fanout} >> $out
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/9_final_limits.rpt
report_clock_latencies $reports/9_final_latency.rpt
report_macro_clocks $reports/9_final_macros.rpt
report_hold_at_macros $reports/9_final_macro_hold.rpt

set summary [open $reports/9_final.summary w]
foreach scene {slow fast shift_slow shift_fast} {
  puts $summary [format "%-10s setup wns %.3f ns hold wns %.3f ns" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $summary [format "tns setup %.3f ns hold %.3f ns" [total_negative_slack -max] [total_negative_slack -min]]
close $summary
puts [exec cat $reports/9_final.summary]
