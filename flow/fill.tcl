set ::clock_tree_built 1
source flow/load_scenes.tcl

# fill cells only, since the decap cells break rule M1.b next to routed Metal1
filler_placement $fill_cells
global_connect
check_placement -verbose

# every supply pin on its net
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
if {$open_pins} {
  error "unconnected supply: $open_pins pins after fill"
}

write_db $::env(RESULTS_DIR)/9_filled.odb
write_def $::env(RESULTS_DIR)/9_filled.def
write_verilog $::env(RESULTS_DIR)/9_filled.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(RESULTS_DIR)/9_filled_supplies.v
