source flow/settings.tcl
source flow/procs.tcl
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

# libraries of this corner alone
# with several corners loaded, every view would take the slow clock-to-output
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT_DB)

# parasitics
read_extraction $::env(PLATFORM_DIR)/$extraction_rules $views/$::env(DESIGN_TOP)_$corner.spef

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "views %s: setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# timing view
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $views/$::env(DESIGN_TOP)_$corner.lib
