# Probe of run R46, not part of the release flow: the hold buffers of a routed database, read on its extracted wires,
# and those whose output keeps more hold slack than their own delay and the hold margin with the removal allowance,
# with the wider margin into the macros, as the downsizing stage takes them out. Counts and areas by cell.
set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
source flow/hold.tcl
if {![file exists $::env(HOLD_PROBE_SPEF)]} { error "hold_probe: no extracted wires in $::env(HOLD_PROBE_SPEF)" }
read_spef $::env(HOLD_PROBE_SPEF)
report_scenes "probed"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set floor [expr {$hold_margin + $hold_recovery_allowance}]
with_macro_hold_margin {
  set spare {}
  foreach entry [hold_buffer_candidates $floor] { dict set spare [lindex $entry 0] 1 }
}
set all {}
set spared {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set master [[$inst getMaster] getName]
  dict update all $master entry { lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
    set entry [list [incr count] [expr {$area + [cell_area $inst]}]] }
  if {[dict exists $spare $name]} {
    dict update spared $master entry { lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
      set entry [list [incr count] [expr {$area + [cell_area $inst]}]] }
  }
}
if {![dict size $all]} { error "hold_probe: no hold buffer in $::env(FLOW_INPUT_DB)" }
set totals {0 0 0.0 0.0}
dict for {master entry} $all {
  lassign $entry count area
  lassign [expr {[dict exists $spared $master] ? [dict get $spared $master] : {0 0.0}}] spare_count spare_area
  puts [format "hold_probe: %-22s %4d cells %7.0f um2, with hold slack to spare %4d cells %7.0f um2" $master $count $area \
    $spare_count $spare_area]
  lassign $totals a b c d
  set totals [list [expr {$a + $count}] [expr {$b + $spare_count}] [expr {$c + $area}] [expr {$d + $spare_area}]]
}
lassign $totals count spare_count area spare_area
puts [format "hold_probe: %-22s %4d cells %7.0f um2, with hold slack to spare %4d cells %7.0f um2 (floor %.2f ns)" all \
  $count $area $spare_count $spare_area $floor]
