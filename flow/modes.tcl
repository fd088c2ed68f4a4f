source flow/load.tcl
check_setup -verbose -unconstrained_endpoints -no_clock -loops
