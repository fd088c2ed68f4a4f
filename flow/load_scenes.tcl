source flow/settings.tcl
source flow/libraries.tcl
source $::env(PNR_HOOKS)

# libraries by corner
read_libraries
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(FLOW_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
use_extraction_rules $::env(PLATFORM_DIR)/$extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# both modes at both corners
# the functional mode takes the corners' own scenes (slow, fast), shift gets two more
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}
read_modes
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_scene slow
