set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $name" }
  return $iterm
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "eco: [$inst getName] drives no net"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# a net and every net that buffers repeat from it
proc with_buffers {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[with_buffers [output_net [$iterm getInst]]]
    }
  }
  return $nets
}

# the one cell that reads a net of each given group, with the pin that reads each group
proc reader_of {groups} {
  set found {}
  set candidates {}
  foreach net [lindex $groups 0] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { lappend candidates [$iterm getInst] }
    }
  }
  foreach inst [lsort -unique $candidates] {
    set pins {}
    foreach group $groups {
      set reading ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $group} { set reading $iterm }
      }
      if {$reading eq ""} break
      lappend pins $reading
    }
    if {[llength $pins] == [llength $groups]} { lappend found [list $inst $pins] }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] cells read the nets [lmap group $groups {[[lindex $group 0] getName]}], not one" }
  return [lindex $found 0]
}

# start state: every cell's status and the gates that drive nothing
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc dead_gates {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set used 1 }
      }
    }
    if {$outputs && !$used} { lappend dead [$inst getName] }
  }
  return $dead
}
set dead_before [dead_gates]
read_spef [file join [file dirname $::env(FLOW_INPUT_DB)] 9_final.spef]
report_scenes "start, extracted"

global_route -start_incremental

# new cells named eco_* and new nets eco_net_*, except the registers, which take the names that synthesis of the patched RTL gives
set new_cells {}
set touched {}
proc add_cell {master name} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "eco: $name of $master not made" }
  lappend ::new_cells $cell
  return $cell
}
proc add_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  dict set ::touched [$net getName] $net
  return $net
}
proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
proc gate {master name output inputs} {
  set cell [add_cell $master $name]
  foreach {pin_name net} $inputs {
    join_pin [pin $cell $pin_name] $net
  }
  join_pin [pin $cell [lindex [lmap mterm [[$cell getMaster] getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]] $output
  return $cell
}

# request register and its count
set request [add_net u_ahb.core_reset_req]
set count1 [add_net {u_ahb.core_reset_count[1]}]
set count0 [add_net {u_ahb.core_reset_count[0]}]
set bus_active [find_net hclk_active]
set data_write [find_net u_ahb.data_write]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set address($bit) [find_net "u_ahb.data_addr\[$bit\]"]
}

# CORE_RESET write in its data phase, address 0x01C
set upper_zero [add_net eco_net_address_upper_zero]
set middle_zero [add_net eco_net_address_middle_zero]
set low_ones [add_net eco_net_address_low_write]
set core_reset_write [add_net eco_net_core_reset_write]
gate sg13g2_nor4_1 eco_address_upper $upper_zero [list A $address(9) B $address(8) C $address(7) D $address(6)]
gate sg13g2_nor3_1 eco_address_middle $middle_zero [list A $address(5) B $address(4) C $address(3)]
gate sg13g2_and4_1 eco_address_low $low_ones [list A $address(2) B $address(1) C $address(0) D $data_write]
gate sg13g2_and3_1 eco_core_reset_decode $core_reset_write [list A $upper_zero B $middle_zero C $low_ones]

# next state, cleared synchronously while hclk_active is low
set count_nonzero [add_net eco_net_count_nonzero]
set request_hold [add_net eco_net_request_hold]
set request_next [add_net eco_net_request_next]
set count1_hold [add_net eco_net_count1_hold]
set count1_next [add_net eco_net_count1_next]
set count0_step [add_net eco_net_count0_step]
set count0_hold [add_net eco_net_count0_hold]
set count0_next [add_net eco_net_count0_next]
gate sg13g2_or2_1 eco_count_nonzero $count_nonzero [list A $count1 B $count0]
gate sg13g2_a21o_1 eco_request_hold $request_hold [list A1 $request A2 $count_nonzero B1 $core_reset_write]
gate sg13g2_and2_1 eco_request_next $request_next [list A $bus_active B $request_hold]
gate sg13g2_a21o_1 eco_count1_hold $count1_hold [list A1 $count1 A2 $count0 B1 $core_reset_write]
gate sg13g2_and2_1 eco_count1_next $count1_next [list A $bus_active B $count1_hold]
gate sg13g2_nor2b_1 eco_count0_step $count0_step [list A $count0 B_N $count1]
gate sg13g2_or2_1 eco_count0_hold $count0_hold [list A $count0_step B $core_reset_write]
gate sg13g2_and2_1 eco_count0_next $count0_next [list A $bus_active B $count0_hold]

# the registers have no reset, so their reset pins are tied high, and each is made as the scan flop that the scan stage
# swaps in
set tie_high [add_net eco_net_tie_high]
set tie [gate sg13g2_tiehi eco_tie_high $tie_high {}]
set flops {}
foreach {name net next} [list u_ahb.core_reset_req\$_DFFE_PP_ $request $request_next \
    "u_ahb.core_reset_count\\\[1\\\]\$_DFFE_PP_" $count1 $count1_next \
    "u_ahb.core_reset_count\\\[0\\\]\$_DFFE_PP_" $count0 $count0_next] {
  set flop [add_cell sg13g2_sdfrbpq_1 $name]
  join_pin [pin $flop D] $next
  join_pin [pin $flop RESET_B] $tie_high
  join_pin [pin $flop Q] $net
  lappend flops $flop
}

# the HCLK side's view of the core reset, the scan select of u_rst_core_hclk's output
set core_seen [find_net u_rst_core_hclk.stage2]
set select ""
foreach iterm [$core_seen getITerms] {
  if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { set select [$iterm getInst] }
}
set in_reset [output_net $select]
set in_reset_nets [with_buffers $in_reset]

# START refused from the write's data phase on and while the request is held
lassign [reader_of [list [list [find_net u_ahb.run]] $in_reset_nets]] refusal refusal_pins
set refusal_terms [add_net eco_net_start_refusal_terms]
gate sg13g2_or3_1 eco_start_refusal $refusal_terms [list A [[lindex $refusal_pins 1] getNet] B $core_reset_write C $request]
join_pin [lindex $refusal_pins 1] $refusal_terms
puts "eco: START refusal at [$refusal getName] pin [[[lindex $refusal_pins 1] getMTerm] getName]"

# result words stored only while the core is not seen in reset
lassign [reader_of [list [list [find_net u_sync_res_req.stage2]] [list [find_net u_ahb.res_ack]]]] store store_pins
set store_terms ""
foreach iterm [$store getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $store_pins} { set store_terms $iterm }
}
set store_live [add_net eco_net_store_live]
gate sg13g2_nor2b_1 eco_store_live $store_live [list A $in_reset B_N [$store_terms getNet]]
join_pin $store_terms $store_live
puts "eco: store condition at [$store getName] pin [[$store_terms getMTerm] getName]"

# the request joins rst_core_n ahead of the core reset synchronizers, and scan mode takes it off
# each branch of the port's buffer tree keeps its buffer and gets a gate of its own beside the synchronizer flops
set scan_mode [output_net [[lindex [[find_net scan_mode] getITerms] 0] getInst]]
set request_live_n [add_net eco_net_core_reset_live_n]
gate sg13g2_nand2b_1 eco_core_reset_live $request_live_n [list A_N $scan_mode B $request]
set reset_branches {}
foreach inst [$block getInsts] {
  if {[string match u_rst_core.stage* [$inst getName]] || [string match u_rst_core_hclk.stage* [$inst getName]]} {
    dict lappend reset_branches [[[pin $inst RESET_B] getNet] getName] [pin $inst RESET_B]
  }
}
if {[llength [concat {*}[dict values $reset_branches]]] != 4} { error "eco: four core reset synchronizer flops expected" }
set branch 0
dict for {name pins} $reset_branches {
  set gated [add_net eco_net_core_reset_n_$branch]
  gate sg13g2_and2_1 eco_core_reset_gate_$branch $gated [list A [find_net $name] B $request_live_n]
  foreach iterm $pins {
    join_pin $iterm $gated
  }
  incr branch
}

# placement targets: a cell that drives placed cells goes beside them, and any other beside the cells it reads,
# placed or new, so each target is the mean of those cells
proc mean_location {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    if {[lsearch -exact $::new_cells $inst] >= 0} {
      if {![dict exists $::targets [$inst getName]]} continue
      lassign [dict get $::targets [$inst getName]] x y
    } else {
      lassign [$inst getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set targets {}
for {set round 0} {$round < 4} {incr round} {
  foreach cell $new_cells {
    set placed_loads {}
    set neighbours {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $tie_high} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} continue
        lappend neighbours $inst
        if {[$iterm isOutputSignal] && [lsearch -exact $new_cells $inst] < 0} { lappend placed_loads $inst }
      }
    }
    set target [mean_location [expr {[llength $placed_loads] ? $placed_loads : $neighbours}]]
    if {[llength $target]} { dict set targets [$cell getName] $target }
  }
}
set tie_users [lmap flop $flops {dict get $targets [$flop getName]}]
dict set targets [$tie getName] [lindex $tie_users 0]

# fill taken out only around the targets, three rows high and 8 um more than the cell's width each side
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { lappend fill $inst }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
dict for {name target} $targets {
  lassign $target x y
  set reach [expr {[[[$block findInst $name] getMaster] getWidth] + int(8 * $dbu)}]
  set kept {}
  foreach inst $fill {
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $inst
    }
  }
  set fill $kept
}

# new cells legalized into the freed sites, every start cell held
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} { $inst setPlacementStatus LOCKED }
}
foreach cell $new_cells {
  lassign [dict get $targets [$cell getName]] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement -verbose

# each new flop on the nearest HCLK leaf that has room under the fanout limit of 8
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_HCLK [$net getName]]} { lappend leaves $net }
}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    set sinks 0
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} { incr sinks } else { set driver [$iterm getInst] }
    }
    if {$sinks >= 8 || $driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
  }
  if {$best eq ""} { error "eco: no HCLK leaf with room for [$flop getName]" }
  join_pin [pin $flop CLK] [lindex $best 0]
  puts [format "eco: %s on %s, %.1f um from its driver" [$flop getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
}

# chain 7: the new flops go between the nearest HCLK flop whose Q feeds the next flop's scan input directly and that next flop
set first [lindex $flops 0]
lassign [$first getLocation] x y
set best ""
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $flops $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} continue
    set q [[pin $inst Q] getNet]
    foreach load [$q getITerms] {
      if {[[$load getMTerm] getName] ne "SCD" || [lsearch -exact $flops [$load getInst]] >= 0} continue
      lassign [$inst getLocation] neighbour_x neighbour_y
      set distance [expr {abs($neighbour_x - $x) + abs($neighbour_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $inst $load $distance] }
    }
  }
}
lassign $best neighbour successor_scan
set scan_net [[pin $neighbour Q] getNet]
foreach flop $flops {
  join_pin [pin $flop SCD] $scan_net
  set scan_net [[pin $flop Q] getNet]
}

# scan enable from the nearest branch of its tree that has room under the fanout limit
set enables {}
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    set enable [[$iterm getInst] findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { dict set enables [[$enable getNet] getName] [$enable getNet] }
  }
}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best_enable ""
  dict for {name net} $enables {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } else { set driver [$iterm getInst] }
    }
    if {$loads >= 8 || $driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_enable eq "" || $distance < [lindex $best_enable 1]} { set best_enable [list $net $distance] }
  }
  if {$best_enable eq ""} { error "eco: no scan enable branch with room for [$flop getName]" }
  join_pin [pin $flop SCE] [lindex $best_enable 0]
  puts "eco: [$flop getName] scan enable from [[lindex $best_enable 0] getName]"
}
join_pin $successor_scan $scan_net
puts "eco: chain 7 runs [$neighbour getName] -> [join [lmap flop $flops {$flop getName}] { -> }] -> [[$successor_scan getInst] getName]"

# gates that the change leaves driving nothing are removed
set dead {}
foreach name [dead_gates] {
  if {$name in $dead_before} continue
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
  lappend dead $name
  odb::dbInst_destroy $inst
}
global_connect

# wires of every touched net destroyed, then routed again globally
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt

# the ECO at its placement
set lines {}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  lassign [dict get $targets [$cell getName]] target_x target_y
  lappend lines [format "cell %-44s %-18s at %9.2f %8.2f %s, %.1f um from its target" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$cell getOrient] \
    [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
}
foreach name $dead {
  lappend lines "removed $name"
}
lappend lines "fill removed [llength $removed_fill]: [join $removed_fill { }]"
foreach name [lsort [dict keys $touched]] {
  lappend lines "net $name"
}
lappend lines [format "cells added %d, removed %d, nets touched %d" [llength $new_cells] [llength $dead] [dict size $touched]]
write_report $reports/10_eco_place.rpt $lines

# names that the routing stage repairs on
set out [open $reports/10_eco_touched.txt w]
foreach cell $new_cells { puts $out "cell [$cell getName]" }
foreach name [lsort [dict keys $touched]] { puts $out "net $name" }
close $out

# the ECO's own constraints, which name the new request register
set ::env(FUNC_SDC) $::env(ECO_FUNC_SDC)
set ::env(SHIFT_SDC) $::env(ECO_SHIFT_SDC)
read_modes
report_scenes "placed, new nets without wires"
set out $reports/10_eco_place_timing.rpt
file delete $out
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 3 -format end -digits 3 >> $out
  report_checks -scene $scene -path_delay min -group_path_count 3 -format end -digits 3 >> $out
  report_checks -scene $scene -path_delay min -digits 3 >> $out
}
foreach flop $flops {
  set name [string map {[ \\[ ] \\]} [$flop getName]]
  foreach scene {slow fast shift_fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -scene $scene -through [get_pins $name/Q] -group_path_count 1]
      if {[llength $paths]} {
        puts [format "eco: from %s %s %s slack %.3f ns to %s" [$flop getName] $scene $kind [get_property [lindex $paths 0] slack] \
          [get_full_name [get_property [lindex $paths 0] endpoint]]]
      }
    }
  }
}

write_db $::env(RESULTS_DIR)/10_eco_place.odb
write_def $::env(RESULTS_DIR)/10_eco_place.def
