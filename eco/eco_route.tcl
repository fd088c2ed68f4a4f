set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
set rules $::env(PLATFORM_DIR)/$extraction_rules

# the new cells and the nets that the placement stage touched
set new_cells {}
set touched {}
set in [open $reports/10_eco_touched.txt]
foreach line [split [read $in] \n] {
  lassign $line kind name
  if {$kind eq "cell"} { dict set new_cells $name 1 }
  if {$kind eq "net"} { dict set touched $name 1 }
}
close $in
if {![dict size $new_cells] || ![dict size $touched]} { error "eco: no new cells or touched nets listed" }

# start cells held while antenna diodes are legalized
proc held_placement {} {
  set status {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && ![string match ANTENNA* [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
}

# detailed route of the touched nets, then antennas until none is left
detailed_route -output_drc $reports/11_eco_route_drc.rpt -or_seed $route_seed -verbose 1
for {set round 1} {1} {incr round} {
  set faults [check_antennas -report_file $reports/11_eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $faults nets"
  if {$faults == 0} break
  if {$round > $antenna_rounds} { error "eco: $faults nets still break the antenna rules after $antenna_rounds rounds" }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  held_placement
  detailed_route -output_drc $reports/11_eco_route_drc.rpt -or_seed $route_seed -verbose 1
}
write_db $::env(RESULTS_DIR)/11_eco_route.odb

# extracted timing of the routed ECO
read_extraction $rules $::env(RESULTS_DIR)/11_eco_route.spef
report_scenes "routed"
set violations {}
foreach scene {slow fast shift_slow shift_fast} {
  foreach {kind floor} [list max [expr {$scene eq "slow" ? $resize_guard : 0.0}] min 0.0] {
    foreach path [find_timing_paths -path_delay $kind -scene $scene -slack_max $floor -group_path_count 20] {
      lappend violations [format "%s %s %.3f ns at %s" $scene $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_limits $reports/11_eco_limits.rpt
set in [open $reports/11_eco_limits.rpt]
set limits [regexp -all -line {\(VIOLATED\)} [read $in]]
close $in
puts "eco: [llength $violations] paths under the guard or under zero hold, $limits pins over a limit"
foreach line $violations { puts "eco: $line" }

# repair on the touched nets and new cells only, every other net and cell kept as it is
if {[llength $violations] || $limits} {
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $resize_guard
  repair_timing -hold -hold_margin $hold_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set new_cells $name 1
      puts "eco: repair added or resized $name"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
      }
    }
  }
  held_placement
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/12_eco_repair_drc.rpt -or_seed $route_seed -verbose 1
  set faults [check_antennas -report_file $reports/12_eco_repair_antenna.rpt]
  if {$faults} { error "eco: $faults nets break the antenna rules after the repair" }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  read_extraction $rules $::env(RESULTS_DIR)/11_eco_route.spef
  report_scenes "repaired"
}
write_db $::env(RESULTS_DIR)/12_eco_repair.odb

# fill back into the freed sites
filler_placement $fill_cells
global_connect
check_placement -verbose
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
if {$open_pins} { error "unconnected supply: $open_pins pins after fill" }

# the guard, hold in every scene and the limits on the final wires
read_extraction $rules $::env(RESULTS_DIR)/9_final.spef
report_scenes "final"
if {[worst_slack -max -scene slow] < $resize_guard} { error "eco: slow setup [worst_slack -max -scene slow] ns is under the guard" }
foreach scene {slow fast shift_slow shift_fast} {
  if {[worst_slack -min -scene $scene] < 0} { error "eco: hold [worst_slack -min -scene $scene] ns in $scene" }
}
check_limits $reports/9_final_limits_check.rpt

write_db $::env(RESULTS_DIR)/9_final.odb
write_def $::env(RESULTS_DIR)/9_final.def
write_verilog $::env(RESULTS_DIR)/9_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(RESULTS_DIR)/9_final_supplies.v
