source flow/load.tcl
source flow/procs.tcl

# every endpoint of the final layout constrained in this mode, the spare flops set apart by name
check_endpoints $::env(ENDPOINT_REPORT)
