source flow/handoff_load.tcl

# mean clock arrival at the registers of each clock, early and late, macros aside
# in the workload this timer stops the clock at the spare gates, whose enable is tied low, so the spare flops below them
# have no arrival here and are left out of the mean; they are 49 of some 8,000 registers
set out [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      if {[string match spare_* [$inst getName]]} continue
      error "handoff arrival: [get_full_name $pin] has no clock arrival"
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set count [llength $late]
  puts $out [format "%s registers %d early %.4f late %.4f" [get_name $clock] $count \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]]
}
close $out
puts [exec cat $::env(HANDOFF_ARRIVAL)]
