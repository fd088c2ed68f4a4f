source flow/libraries.tcl
read_libraries
read_def $::env(CHECK_DEF)

# a bad tree for the clock records: one gate's enable taken from another gate's output
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
lassign $gates first second
set enable [$second findITerm GATE]
set clock [[$first findITerm GCLK] getNet]
$enable disconnect
$enable connect $clock
puts "clock_gate_fault: enable of [$second getName] on [$clock getName]"
write_def $::env(FAULT_DEF)
