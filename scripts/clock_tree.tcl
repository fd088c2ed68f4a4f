# required environment
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CORNER_LIBS FUNC_SDC PLATFORM_DIR CHECK_DEF CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_tree: ERROR, $name is not set"
    exit 1
  }
}

source flow/libraries.tcl
read_libraries $::env(CORNER_LIBS)

read_def $::env(CHECK_DEF)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a net that still reaches thousands of clock pins means that no tree was built
set widest_allowed 64
set out [open $::env(CHECK_OUT) w]
foreach clock {clk_core clk_sample HCLK} {
  set registers {}
  set macros {}
  set widest 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    # this timer stops the clock at the spare gates, whose enable is tied low in the workload, so the spare flops below
    # them carry no clock here and are left out; any other register clock pin without one is an error
    if {![llength [get_property $pin clocks]]} {
      if {[string match spare_* [get_full_name [$pin instance]]]} continue
      puts "clock_tree: ERROR, [get_full_name $pin] has no clock"
      exit 1
    }
    # a two-port macro has one clock pin of each domain
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match RM_* [get_property [$pin instance] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    set widest [expr {max($widest, $fanout)}]
  }
  if {![llength $registers]} {
    puts "clock_tree: ERROR, no registers on $clock"
    exit 1
  }
  if {$widest > $widest_allowed} {
    puts "clock_tree: ERROR, no clock tree on $clock, one net drives $widest clock pins"
    exit 1
  }
  set all [concat $registers $macros]
  set line [format "clock %s %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock $::env(CHECK_CORNER) [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  if {[llength $macros]} {
    append line [format "; %d macro clock pins %.3f to %.3f ns" [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  append line [format "; skew over all %.3f ns; widest clock net %d pins" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $widest]
  puts $out $line
  puts $line
}
close $out
