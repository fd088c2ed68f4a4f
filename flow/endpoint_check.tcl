# every endpoint constrained and every register clock pin clocked, in one mode, on a netlist without parasitics
# run in the open timer, which propagates a clock through a clock gate whose enable is tied low, as the sign-off
# command's timer does; the layout tool's own timer stops it there
source flow/procs.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ENDPOINT_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
check_endpoints $::env(ENDPOINT_REPORT)
