source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(FLOW_INPUT_DB)

# pins and supply straps as drawn; pin order, origin and obstructions are set afterwards
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
