foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CORNER_LIBS FUNC_SDC PLATFORM_DIR CHECK_DEF CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_records: ERROR, $name is not set"
    exit 1
  }
}

source flow/libraries.tcl
read_libraries $::env(CORNER_LIBS)

read_def $::env(CHECK_DEF)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set gate_cell sg13g2_slgcp_1
set gate_clock_pin CLK
set gate_output_pin GCLK
set repeaters {^sg13g2_(buf|inv)_\d+$}
set sink_pins {CLK A_CLK B_CLK}
set block [ord::get_db_block]
set faults {}

proc arrival {inst pin} {
  return [get_property [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"] arrival_max_rise]
}

# the layout tool's timer stops the clock at a gate whose enable is tied low, as the spare gates' are in this mode, so
# the spare flops below them have no arrival here; any other sink without one is a fault
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc spread {values} {
  if {![llength $values]} { return "none" }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.3f to %.3f ns (skew %.3f)" $low $high [expr {$high - $low}]]
}

# walk each clock from its port through repeaters and gates to the register and macro clock pins
# a sink is {instance pin repeaters gate}, where repeaters counts the buffers and inverters from the port
set out [open $::env(CHECK_OUT) w]
foreach clock {clk_core clk_sample HCLK} {
  set sinks {}
  set gates {}
  set port_net [[$block findBTerm $clock] getNet]
  set stack [list [list $port_net 0 ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net level gate
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set outputs [lmap output [$inst getITerms] { expr {[$output isOutputSignal] ? $output : [continue]} }]
      if {![llength $outputs] && ![[$inst getMaster] isBlock]} {
        # antenna diodes that the router put on clock nets
        continue
      }
      if {$master eq $gate_cell} {
        if {$pin ne $gate_clock_pin} {
          lappend faults "$clock reaches the enable $pin of gate [$inst getName]"
        } elseif {$gate ne ""} {
          lappend faults "gate [$inst getName] hangs below gate $gate"
        } else {
          dict set gates [$inst getName] $level
          lappend stack [list [[$inst findITerm $gate_output_pin] getNet] $level [$inst getName]]
        }
      } elseif {[regexp $repeaters $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [list [$output getNet] [expr {$level + 1}] $gate]
          }
        }
      } elseif {$pin in $sink_pins} {
        lappend sinks [list $inst $pin $level $gate]
      } else {
        lappend faults "$clock reaches the data pin $pin of [$inst getName] ($master)"
      }
    }
  }

  # the clock as a whole
  set levels {}
  set registers {}
  set macros {}
  set untimed_spares 0
  foreach sink $sinks {
    lassign $sink inst pin level gate
    lappend levels $level
    if {![timed [arrival $inst $pin]]} {
      if {[string match spare_* [$inst getName]]} {
        incr untimed_spares
      } else {
        lappend faults "$clock: [$inst getName]/$pin has no arrival"
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros [arrival $inst $pin]
    } else {
      lappend registers [arrival $inst $pin]
    }
  }
  if {![llength $registers]} {
    lappend faults "no registers on $clock"
    continue
  }
  set gated [llength [lsearch -all -not -index 3 $sinks ""]]
  puts $out [format "clock %s: %d gates, %d registers (%d gated), %d macro clock pins, levels %d to %d, registers %s" \
    $clock [dict size $gates] [llength $registers] $gated [llength $macros] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [spread $registers]]
  if {[llength $macros]} {
    puts $out [format "clock %s: macro clock pins %s" $clock [spread $macros]]
  }
  if {$untimed_spares} {
    puts $out [format "clock %s: %d spare flops with no arrival in this timer, behind a spare gate with its enable tied low" \
      $clock $untimed_spares]
  }

  # each gate with the registers behind it, which must hang on its output tree alone
  dict for {name above} $gates {
    set below {}
    set times {}
    foreach sink [lsearch -all -inline -index 3 -exact $sinks $name] {
      lassign $sink inst pin level
      lappend below [expr {$level - $above}]
      if {[timed [arrival $inst $pin]]} { lappend times [arrival $inst $pin] }
    }
    if {![llength $below]} {
      lappend faults "gate $name drives no register"
      continue
    }
    puts $out [format "gate %s %s: %d levels above, %d registers, %d to %d levels below, registers %s" $clock $name \
      $above [llength $below] [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] [spread $times]]
  }
}
close $out
puts [exec cat $::env(CHECK_OUT)]

if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "clock_records: FAIL, $fault"
  }
  puts "clock_records: FAIL, [llength $faults] faults"
  exit 1
}
puts "clock_records: pass"
