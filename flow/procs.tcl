# worst setup and hold slack of every scene, on one line
proc report_scenes {label} {
  set fields {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend fields [format "%s %.3f/%.3f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  puts "slack $label (setup/hold ns): [join $fields {, }]"
}

# report lines into a file and the log
proc write_report {file lines} {
  set out [open $file w]
  foreach line $lines {
    puts $out $line
  }
  close $out
  puts [join $lines \n]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}

# register clock arrival of each clock at the slow corner
proc report_clock_latencies {file} {
  set lines {}
  foreach clock {clk_core clk_sample HCLK} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
      lappend times [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-10s registers %5d latency %.3f to %.3f ns, mean %.3f" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
  write_report $file $lines
}

# each macro clock pin against the registers that capture its data-out
proc report_macro_clocks {file} {
  set lines {}
  foreach inst [macro_instances] {
    foreach port {A B} {
      set clock_pin [get_pins -quiet "[$inst getName]/${port}_CLK"]
      if {$clock_pin eq ""} continue
      set capture {}
      foreach data_out [get_pins -quiet "[$inst getName]/${port}_DOUT*"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $data_out] -filter "direction == input"] {
          set register_clock [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
          if {$register_clock ne ""} { lappend capture [get_property $register_clock arrival_max_rise] }
        }
      }
      set line [format "%-44s %s_CLK %.3f ns" [$inst getName] $port [get_property $clock_pin arrival_max_rise]]
      if {[llength $capture]} {
        append line [format ", %d capture registers %.3f to %.3f ns" [llength $capture] \
          [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture]]
      }
      lappend lines $line
    }
  }
  write_report $file $lines
}

# worst hold slack into each macro, at the fast corner of both modes
proc report_hold_at_macros {file} {
  set lines {}
  foreach inst [macro_instances] {
    foreach scene {fast shift_fast} {
      set paths [find_timing_paths -path_delay min -scene $scene -to [get_pins "[$inst getName]/*"] -group_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      lappend lines [format "%-44s %-10s hold %.3f ns at %s" [$inst getName] $scene [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  write_report $file $lines
}

# series chains of repair buffers, each driving the next alone, are taken out
# setup repair can string dozens of them along a side path and then fail on it
proc remove_buffer_chains {least_length} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0} {
      set load [[lindex $loads 0] getInst]
      if {[string match rebuffer* [$load getName]]} { dict set next [$inst getName] [$load getName] }
    }
  }
  set heads [dict keys $next]
  foreach follower [dict values $next] {
    set heads [lsearch -all -inline -not -exact $heads $follower]
  }
  set names {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $least_length} { lappend names {*}$chain }
  }
  puts "buffer chains: [llength $names] buffers in chains of $least_length or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# clock pins of the macros' functional ports
proc macro_clock_pins {} {
  set pins {}
  foreach inst [macro_instances] {
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin ne ""} { lappend pins $pin }
    }
  }
  return $pins
}

# run a repair with a wider hold margin into the macros
# the margin is raised for the repair alone by a hold uncertainty on the macro clock pins, then taken off again
proc with_macro_hold_margin {script} {
  set pins [macro_clock_pins]
  set extra [expr {$::hold_uncertainty + $::macro_hold_margin - $::hold_margin}]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $extra $pins
  }
  set_mode func
  uplevel #0 $script
  foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold $pins
  }
  set_mode func
}

# extracted parasitics into the timer, by way of a SPEF file
proc read_extraction {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# a register that the tree left far from its leaf buffer gets a buffer of its own beside it
# the tree can give a lone sink behind a macro row a leaf on the other side, and the long wire slows its edge
proc buffer_far_clock_sinks {reach cell spare_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  # register clock pins, and the macros' clock pins, which a leaf shared by two macros can leave far from its buffer
  foreach inst [$block getInsts] {
    set pin_names CLK
    if {[[$inst getMaster] isBlock]} { set pin_names {A_CLK B_CLK} }
    foreach pin_name $pin_names {
      set sink [$inst findITerm $pin_name]
      if {$sink eq "NULL" || [$sink getNet] eq "NULL"} continue
      set driver ""
      foreach iterm [[$sink getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$sink getAvgXY] found sink_x sink_y
      if {abs($driver_x - $sink_x) + abs($driver_y - $sink_y) > $reach * $dbu} {
        set buffer [expr {[string match spare_* [$inst getName]] ? $spare_cell : $cell}]
        lappend far [list [$inst getName]/$pin_name [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}] $buffer]
      }
    }
  }
  foreach entry $far {
    lassign $entry name x y buffer
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [list $x $y] \
      -buffer_name clock_reach -net_name clock_reach
  }
  puts "clock sinks over $reach um from their driver: [llength $far] buffered"
}

# detailed route, then antennas repaired and routed again until none is left
proc route_clean {stage label} {
  set reports $::env(RESULTS_DIR)/reports
  detailed_route -output_drc $reports/${stage}_drc.rpt -or_seed $::route_seed -verbose 1
  for {set round 1} {$round <= $::antenna_rounds} {incr round} {
    set faults [check_antennas -report_file $reports/${stage}_antenna_${label}_$round.rpt]
    puts "antenna $label round $round: $faults nets"
    if {$faults == 0} return
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    detailed_route -output_drc $reports/${stage}_drc.rpt -or_seed $::route_seed -verbose 1
  }
  error "antenna: $faults nets still break the rules after $::antenna_rounds rounds"
}

# test controls off their constant values, or back on them
proc constant_cases {state} {
  foreach {mode ports} $::constant_cases {
    set_mode $mode
    foreach {port value} $ports {
      if {$state eq "on"} {
        set_case_analysis $value [get_ports $port]
      } else {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  set_mode func
}

# slew, capacitance and fanout violators against Liberty's and the constraints' limits, on every net
# the test controls are constants under case analysis, which hides their trees, so these are reported again with the cases off
proc report_limits {file} {
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $file
  constant_cases off
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $file
  constant_cases on
}

proc check_limits {file} {
  report_limits $file
  set in [open $file]
  set violations [regexp -all -line {\(VIOLATED\)} [read $in]]
  close $in
  puts "limits: $violations pins over their slew, capacitance or fanout limit, in [file tail $file]"
  if {$violations} {
    puts [exec grep -m 10 VIOLATED $file]
    error "limits: $violations pins over their slew, capacitance or fanout limit"
  }
}

# standard cell area and count, without fill, and leakage at the slow corner
proc cell_figures {} {
  set area 0.0
  set count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  set file [file join $::env(RESULTS_DIR) reports power_scratch.rpt]
  report_power -scene slow > $file
  set in [open $file]
  set leakage [lindex [regexp -inline -line {^Total\s+\S+\s+\S+\s+(\S+)} [read $in]] 1]
  close $in
  file delete $file
  if {$leakage eq ""} { error "cell figures: no total in the power report" }
  return [list $count $area [expr {$leakage * 1e6}]]
}

# unconstrained endpoints and unclocked register pins; the spare flops are clocked below their domain's spare gate,
# so they count like every other register
proc check_endpoints {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $file
  set in [open $file]
  set found {}
  foreach line [split [read $in] \n] {
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ } $line]} continue
    lappend found [string trim $line]
  }
  close $in
  if {[llength $found]} {
    puts [join [lrange $found 0 19] \n]
    error "unconstrained endpoints: [llength $found] pins, see [file tail $file]"
  }
  puts "endpoints: every endpoint constrained and every register clock pin clocked"
}

# the clock source of a sink pin, through the tree's buffers and the spare gates: the chain of instances above it,
# ending with the port's name, or with an empty element where the chain breaks
proc clock_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [concat $chain {{}}] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [concat $chain [list [$bterm getName]]] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return [concat $chain {{}}] }
    lappend chain [$driver getName]
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return [concat $chain {{}}] }
  }
  return [concat $chain {{}}]
}

# the spare flops and gates stay off the clock nets while the domains' trees are built, so that they are not the trees'
# sinks; in the first layout with clocked spares the tree put each spare gate on a leaf and balanced every clk_core
# register against the gate's branch to spare flops across the die: two more levels, 0.6 ns more insertion and 5,400 um2
# more clock buffers than the reference layout. The trees still differ from the reference's, since the tree builder
# puts its cells clear of the spares in their sites (make tree-probe, R41)
proc detach_spare_clock_pins {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    lappend detached [list $name [[$clock getNet] getName]]
    $clock disconnect
  }
  puts "spares: [llength $detached] clock pins of spare flops and gates off the clock nets while the trees are built"
  return $detached
}

# the spare gates back on their clock ports' nets and the spare flops on their gates' nets, with a tree of their own below
# each gate, not balanced against the domain's registers, since no data path reaches a spare flop
proc build_spare_clock_trees {detached cluster_size buffer_distance buffers} {
  set block [ord::get_db_block]
  set nets {}
  foreach entry $detached {
    lassign $entry name net
    [[$block findInst $name] findITerm CLK] connect [$block findNet $net]
    if {[string match spare_clock_* $net] && $net ni $nets} { lappend nets $net }
  }
  if {![llength $nets]} {
    puts "spares: no spare clock nets, no spare trees"
    return
  }
  clock_tree_synthesis -clk_nets $nets -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
    -buf_list $buffers
}

# DR23: once the trees are built, each spare gate's clock pin must be on its clock port's net and each spare flop's clock
# pin on a leaf of its domain's tree below the domain's spare gate; only then are they held against change
proc hold_spare_clock_cells {} {
  set block [ord::get_db_block]
  set flops 0
  set gates 0
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![[$inst getMaster] isSequential]} continue
    set chain [clock_chain [$inst findITerm CLK]]
    set port [lindex $chain end]
    if {[string match spare_gate_* $name]} {
      set good [expr {$chain eq [list [string range $name 11 end]]}]
      incr gates $good
    } else {
      set above [lsearch -all -inline -glob [lrange $chain 0 end-1] spare_gate_*]
      set good [expr {$port ne "" && [llength $above] == 1 && [lindex $above 0] eq "spare_gate_$port" \
        && [lsearch $chain [lindex $above 0]] >= 1}]
      incr flops $good
    }
    if {!$good} {
      lappend faults "$name: $chain"
      continue
    }
    $inst setDoNotTouch 1
  }
  if {[llength $faults]} {
    error "spares: [llength $faults] spare flops or gates off their domain's clock: [lrange $faults 0 4]"
  }
  puts "spares: $flops spare flops on leaves below their spare gates, and $gates spare gates on their clock ports, held"
}
