source flow/settings.tcl
source flow/libraries.tcl

read_libraries
read_db $::env(FLOW_INPUT_DB)

# nominal parasitics, scaled to the corners afterwards
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $::env(HANDOFF_SPEF)
