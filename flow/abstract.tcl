source flow/settings.tcl
source flow/libraries.tcl

read_libraries
read_db $::env(FLOW_INPUT_DB)

# pins and supply straps as drawn; pin order, origin and obstructions are set afterwards
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
