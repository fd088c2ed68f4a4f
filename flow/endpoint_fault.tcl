source flow/load.tcl
source flow/procs.tcl

# a bad input for the endpoint check: one spare flop renamed, so it stands as an unclocked flop of the design
set block [ord::get_db_block]
set flop [$block findInst spare_00_sdfrbpq_0]
if {$flop eq "NULL"} {
  error "endpoint fault: no spare flop spare_00_sdfrbpq_0"
}
$flop setDoNotTouch 0
$flop rename stray_sdfrbpq_0
puts "endpoint fault: spare_00_sdfrbpq_0 renamed stray_sdfrbpq_0"
check_endpoints $::env(FAULT_DIR)/endpoints.rpt
