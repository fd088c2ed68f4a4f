source flow/settings.tcl
source flow/libraries.tcl

read_libraries $::env(SLOW_LIB_FILES)

# design
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_INPUT_DB)]} {
  set_routing_layers -signal $signal_layers
}
