set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
source flow/hold.tcl
set reports $::env(RESULTS_DIR)/reports
set rules $::env(PLATFORM_DIR)/$extraction_rules
set block [ord::get_db_block]

read_extraction $rules $::env(RESULTS_DIR)/8_resize.spef
report_scenes "routed"
set before [cell_figures]
set slacks_before {}
foreach scene {slow fast shift_slow shift_fast} {
  lappend slacks_before [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
}
remove_fillers
global_route -start_incremental

# cells that keep their size
# clock buffers and gates drive clock nets, and hold buffers are there for hold alone
# drivers of macro pins keep theirs too, since the slew limit there is tight and the new wires alone broke it
set kept {}
foreach inst [$block getInsts] {
  set keep [string match hold* [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { set keep 1 }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set keep 1 }
    }
  }
  if {$keep || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { dict set kept [$inst getName] 1 }
}
puts "resize: [dict size $kept] cells keep their size"

# next smaller and next larger drive of each cell, among the cells that the flow may use
set drives {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] all function drive] && [$master getName] ni $dont_use_cells} {
      dict lappend drives $function $drive
    }
  }
}
set smaller {}
set larger {}
dict for {function sizes} $drives {
  set sizes [lsort -integer -unique $sizes]
  for {set i 1} {$i < [llength $sizes]} {incr i} {
    dict set smaller ${function}_[lindex $sizes $i] ${function}_[lindex $sizes [expr {$i - 1}]]
    dict set larger ${function}_[lindex $sizes [expr {$i - 1}]] ${function}_[lindex $sizes $i]
  }
}

# worst slack at a set of pins over every scene, setup or hold
proc pin_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# pins over a slew, capacitance or fanout limit, and the cells that drive a pin's net
proc limit_violations {file} {
  report_limits $file
  set in [open $file]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [read $in]] {
    lappend pins $name
  }
  close $in
  file delete $file
  return [lsort -unique $pins]
}
proc pin_drivers {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}

# a resized cell on the net of a pin over its limit, or driving the driver of one, takes its size back and keeps it
# the loads count too, because their new wires can add the load that breaks the limit
proc undo_limit_drivers {file} {
  set undone {}
  foreach name [limit_violations $file] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [pin_drivers $pin] {
      set suspects [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
      foreach input [get_pins -of_objects $driver -filter "direction == input"] {
        lappend suspects {*}[pin_drivers $input]
      }
      foreach cell $suspects {
        set cell_name [get_full_name $cell]
        if {[dict exists $::changed $cell_name]} {
          replace_cell $cell [dict get $::changed $cell_name]
          dict unset ::changed $cell_name
          dict set ::kept $cell_name 1
          dict set undone $cell_name 1
          dict set ::undone_cells $cell_name 1
        }
      }
    }
  }
  return [dict size $undone]
}

# worst path of a scene over every path group
proc worst_path {kind scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# loads of the pins within their capacitance limit at the slow rules
proc loads_fit {pins} {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    set limit [sta::max_capacitance_check_limit $pin]
    if {$net eq "" || ![string is double -strict $limit] || $limit <= 0} continue
    if {[get_property $net capacitance] * $::resize_cap_scale > $limit} { return 0 }
  }
  return 1
}

# resized cells whose new wires load them past that, back to their size
proc undo_overloaded {} {
  set undone 0
  foreach name [dict keys $::changed] {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    if {[loads_fit [get_pins -of_objects $cell -filter "direction == output"]]} continue
    replace_cell $cell [dict get $::changed $name]
    dict unset ::changed $name
    dict set ::kept $name 1
    dict set ::undone_cells $name 1
    incr undone
  }
  if {$undone} { puts "resize: $undone resized cells over their load at the slow rules take their size back" }
  return $undone
}

# a size taken back for a limit loads the cell's driver again, so resized cells on the worst paths are undone
# until slow setup is back at the stop and each scene's hold at its floor
proc undo_on_worst_paths {stop floors} {
  set undone 0
  for {set round 0} {$round < 500} {incr round} {
    set path [worst_path max slow]
    set kind setup
    if {[get_property $path slack] >= $stop} {
      set path ""
      dict for {scene floor} $floors {
        set path [worst_path min $scene]
        if {[get_property $path slack] < $floor} {
          set kind hold
          break
        }
        set path ""
      }
    }
    if {$path eq ""} break
    set found 0
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $::changed $name]} {
        replace_cell $cell [dict get $::changed $name]
        dict unset ::changed $name
        dict set ::kept $name 1
        dict set ::undone_cells $name 1
        incr undone
        set found 1
      }
    }
    if {!$found} {
      puts "resize: the worst $kind path has no resized cell left to undo"
      break
    }
  }
  if {$undone} { puts "resize: $undone resized cells on the worst paths take their size back" }
  return $undone
}

# the drivers of the nets with a pin over its limit, a drive larger a round, until no pin is over its limit; cells held
# against change and cells at their largest drive stay as they are
proc size_limit_drivers {file} {
  set block [ord::get_db_block]
  set sized {}
  for {set round 1} {$round <= $::limit_sizing_rounds} {incr round} {
    set pins [limit_violations $file]
    if {![llength $pins]} break
    set grown {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} continue
      foreach driver [pin_drivers $pin] {
        set cell_name [get_full_name $driver]
        set master [get_property $driver ref_name]
        if {[dict exists $grown $cell_name] || [[$block findInst $cell_name] isDoNotTouch] \
          || ![dict exists $::larger $master]} continue
        replace_cell $driver [dict get $::larger $master]
        dict set grown $cell_name 1
        dict set sized $cell_name 1
      }
    }
    puts "resize limits round $round: [llength $pins] pins over a limit, [dict size $grown] drivers a drive larger"
    if {![dict size $grown]} break
  }
  return [dict size $sized]
}

# resized cells placed again with every other cell held, and the nets on them and the nets given routed again
proc eco_route {cells label {extra_nets {}}} {
  set block [ord::get_db_block]
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose

  set nets {}
  foreach name [dict keys $cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $name $net }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "resize $label: [dict size $cells] cells placed, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/8_resize_congestion.rpt
  route_clean 8_resize $label
}

# a repair run at the top level on the routed layout; the cells it added or resized are placed and routed, and the
# wires extracted again
proc repair_and_route {label report script} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  uplevel #0 $script
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { dict set repaired $name 1 }
  }
  eco_route $repaired $label
  read_extraction $::rules $::env(RESULTS_DIR)/8_resize.spef
  report_scenes $report
}

# hold buffers that the repairs left with hold slack to spare on the extracted wires are taken out, most to spare first
# the hold repairs keep slack in hand beyond the margin, and in the routed layouts of commit 4d928d3, 650 of 902 hold
# buffers (release) and 532 of 818 (reference) had more hold slack at their output than their delay, the margin and the
# allowance (make hold-probe, run R46)
# a removal stands when hold at the buffer's loads keeps the hold margin and the allowance, with the wider margin into
# the macros, and slow setup at the driver keeps the stop or its old value; else the buffer goes back in its place
# the merged net has no extracted wire until it is routed again, so its hold reads early, on the safe side

# one hold buffer out, or back in its place; returns what was done and the nets to route again
proc remove_hold_buffer {name floor stop} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} { return {} }
  set driver ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {$driver eq "" || ![llength $loads]} { return {} }
  set master [[$inst getMaster] getName]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set setup_before [pin_slack [get_pins $driver] max]
  remove_buffers [get_cells $name]
  set load_pins [get_pins $loads]
  set setup [pin_slack [get_pins $driver] max]
  if {[pin_slack $load_pins min] >= $floor && ($setup >= $stop || $setup >= $setup_before)} {
    return [list out {} [get_full_name [get_nets -of_objects [get_pins $driver]]]]
  }
  set back [insert_buffer -buffer_cell $master -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_back -net_name hold_back]
  return [list back [get_full_name $back] [get_full_name [get_nets -of_objects [get_pins $driver]]]]
}

set hold_floor [expr {$hold_margin + $hold_recovery_allowance}]
set hold_out 0
set hold_out_area 0.0
set hold_back {}
set hold_nets {}
set dbu [$block getDbUnitsPerMicron]
with_macro_hold_margin {
  set hold_candidates [hold_buffer_candidates $hold_floor]
  foreach entry $hold_candidates {
    set name [lindex $entry 0]
    set master [[$block findInst $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [remove_hold_buffer $name $hold_floor [expr {$resize_guard + $resize_allowance}]] done cell net
    if {$done eq "out"} {
      incr hold_out
      set hold_out_area [expr {$hold_out_area + $area}]
    } elseif {$done eq "back"} {
      dict set hold_back $cell 1
    }
    if {$net ne ""} { lappend hold_nets $net }
  }
}
set hold_line [format "hold buffers out %d of %d with hold slack to spare, %.0f um2; %d put back" \
  $hold_out [llength $hold_candidates] $hold_out_area [dict size $hold_back]]
puts "resize: $hold_line"
report_scenes "hold buffers out"

# one drive smaller at a time, the cells with most slack first
# a change stands when the slack through the cell keeps the stop and hold at its inputs' drivers and its output
# is kept to the hold margin, or to its old value where that was lower
set stop [expr {$resize_guard + $resize_allowance}]
set hold_floors {}
foreach scene {slow fast shift_slow shift_fast} {
  dict set hold_floors $scene [expr {min([worst_slack -min -scene $scene], $hold_margin)}]
}
set changed {}
set undone_cells {}
for {set pass 1} {$pass <= $resize_passes} {incr pass} {
  set candidates {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $kept $name] || ![dict exists $smaller [get_property $cell ref_name]]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set slack [pin_slack $outputs max]
    if {$slack < 1e30 && $slack > $stop} { lappend candidates [list $cell $slack $outputs] }
  }
  set resized 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry cell slack outputs
    set watch $outputs
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $input] eq "CLK"} continue
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} continue
      lappend watch {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    set hold_floor [expr {min([pin_slack $watch min], $hold_margin)}]
    set master [get_property $cell ref_name]
    replace_cell $cell [dict get $smaller $master]
    if {[pin_slack $outputs max] < $stop || [pin_slack $watch min] < $hold_floor || ![loads_fit $outputs]} {
      replace_cell $cell $master
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $changed $name]} { dict set changed $name $master }
    incr resized
  }

  for {set round 1} {$round <= 3} {incr round} {
    set undone [undo_limit_drivers $reports/8_resize_scratch.rpt]
    if {!$undone} break
    incr resized -$undone
    puts "resize pass $pass: $undone cells take their size back for the limits"
  }
  incr resized -[undo_on_worst_paths $stop $hold_floors]
  puts [format "resize pass %d: %d of %d cells one drive smaller, slow setup %.3f ns" $pass $resized \
    [llength $candidates] [worst_slack -max -scene slow]]
  if {!$resized} break
}
report_scenes "resized"

# rerouted, then the cells behind a broken limit or on the worst paths of the new wires undone and rerouted
# the new wires moved the worst slow setup by -0.08 to +0.2 ns, more than the allowance
eco_route [dict merge $changed $hold_back] resized $hold_nets
read_extraction $rules $::env(RESULTS_DIR)/8_resize.spef
for {set round 1} {$round <= 3} {incr round} {
  set ::undone_cells {}
  undo_limit_drivers $reports/8_resize_scratch.rpt
  undo_overloaded
  undo_on_worst_paths $stop $hold_floors
  if {![dict size $::undone_cells]} break
  global_route -start_incremental
  eco_route $::undone_cells undone_$round
  read_extraction $rules $::env(RESULTS_DIR)/8_resize.spef
  report_scenes "rerouted again"
}

# nets over a limit with no resized cell on them, the constant test-control trees among them (the limits are read with
# the cases off too), get larger drivers; the design repair used here before also buffered the reset nets against
# crosstalk, which no limit asks for, and in run R52 its 25 new buffers took the HRESETn recovery path from +0.385 to
# -0.356 ns; it stays for limits that sizing leaves, and the guard below still holds
if {[llength [limit_violations $reports/8_resize_scratch.rpt]]} {
  repair_and_route limits "limits sized" { size_limit_drivers $::reports/8_resize_scratch.rpt }
}
if {[llength [limit_violations $reports/8_resize_scratch.rpt]]} {
  repair_and_route limits_left "limits repaired" {
    constant_cases off
    repair_design -slew_margin $slew_margin
    constant_cases on
  }
}

# the limit repair's faster drivers can take hold below its margin on paths whose hold buffers went, so the ends under
# the margin, or the wider one into the macros, are repaired again, aimed the allowance past it, and the new cells are
# placed and routed
with_macro_hold_margin {
  set hold_worst 1e30
  foreach scene {slow fast shift_slow shift_fast} {
    set hold_worst [expr {min($hold_worst, [worst_slack -min -scene $scene])}]
  }
}
if {$hold_worst < $hold_margin} {
  repair_and_route hold "hold repaired" {
    with_macro_hold_margin {repair_hold_missed $hold_margin $hold_recovery_allowance}
  }
}

# figures of the stage
report_scenes "rerouted"
set after [cell_figures]
set moves {}
dict for {name master} $changed {
  dict incr moves "$master [[[$block findInst $name] getMaster] getName]"
}
set lines [list [format "cells resized %d" [dict size $changed]] $hold_line]
foreach {label index format} {cells 0 %.0f "cell area um2" 1 %.0f "leakage slow uW" 2 %.2f} {
  lappend lines [format "%-16s before $format after $format" $label [lindex $before $index] [lindex $after $index]]
}
set index 0
foreach scene {slow fast shift_slow shift_fast} {
  lappend lines [format "%-10s setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $scene [lindex $slacks_before $index] \
    [worst_slack -max -scene $scene] [lindex $slacks_before [expr {$index + 1}]] [worst_slack -min -scene $scene]]
  incr index 2
}
foreach {move count} [lsort -stride 2 -index 1 -integer -decreasing $moves] {
  lappend lines [format "%6d %s" $count [join $move " to "]]
}
write_report $reports/8_resize.rpt $lines

# the guard, hold in every scene and the limits must hold on the rerouted wires
set slow_setup [worst_slack -max -scene slow]
if {$slow_setup < $resize_guard} {
  error [format "resize: slow setup slack %.3f ns is under the guard of %.2f ns" $slow_setup $resize_guard]
}
foreach scene {slow fast shift_slow shift_fast} {
  if {[worst_slack -min -scene $scene] < 0 || [worst_slack -max -scene $scene] < 0} {
    error "resize: $scene misses setup or hold after rerouting"
  }
}
check_limits $reports/8_resize_limits.rpt

write_db $::env(RESULTS_DIR)/8_resize.odb
write_def $::env(RESULTS_DIR)/8_resize.def
