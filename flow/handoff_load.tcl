source flow/libraries.tcl

# one corner alone: with several loaded, every view would take the slow clock-to-output
read_libraries $::env(HANDOFF_LIB_FILES)
read_db $::env(FLOW_INPUT_DB)
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
