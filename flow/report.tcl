source flow/load.tcl

set mode $::env(FLOW_MODE)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

# slow corner, ideal clocks, with derates and uncertainty from the SDC
set out $reports/5_detail_$mode.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out
report_checks -path_delay max -format end -group_path_count 200 -digits 3 >> $out
report_checks -path_delay min -group_path_count 5 -digits 3 >> $out
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [format "timing %s slow setup wns %.3f ns tns %.3f ns hold wns %.3f ns" $mode $wns $tns [worst_slack -min]]
foreach clock {clk_core clk_sample HCLK} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
  if {[llength $path]} {
    append summary [format ", %s %.3f" $clock [get_property [lindex $path 0] slack]]
  }
}
puts $summary
set file [open $reports/5_detail_$mode.summary w]
puts $file $summary
close $file
