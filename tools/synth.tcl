set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

# libraries
read_lef $::env(TECH_LEF)
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_STDCELL_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) {
  read_liberty $lib
}

# design
set defines {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend defines -define IFD_LANES=$::env(LANES)
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
synthesize -stages $out/stages
report_results
write_netlist $out/$top.v
write_cell_counts -netlist $out/$top.v -top $top $out/$top.counts.txt
write_register_record $out/$top.registers.txt

# cell count summary, with and without buffers and ties
set counts [open $out/$top.counts.txt]
set cells 0
set flops 0
set area 0.0
set buffers 0
set macros 0
set macro_area 0.0
foreach line [split [read $counts] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count cell_area cell
  if {$cell eq "cells"} continue
  if {[string match RM_* $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {[regexp {_(s?df|dl)} $cell]} { incr flops $count }
  if {[regexp {_(buf|tie)} $cell]} { incr buffers $count }
}
close $counts
set summary [open $out/$top.cells.txt w]
puts $summary [format "lanes %s" [expr {[info exists ::env(LANES)] && $::env(LANES) ne "" ? $::env(LANES) : "default"}]]
puts $summary [format "cells %d\nflops %d\ncell_area_um2 %.0f\ncells_without_buffers_ties %d\nmacros %d\nmacro_area_um2 %.0f" \
  $cells $flops $area [expr {$cells - $buffers}] $macros $macro_area]
close $summary
