set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $source]} {
    error "scan: [$inst getName] is clocked from '$source', which no chain takes"
  }
  dict lappend domains $source $inst
}

# order by location, in strips across x, each up its west half and down its east half
set chains {}
dict for {clock chain_ids} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no flop is clocked by $clock"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [dict get $domains $clock]]
  set count [llength $chain_ids]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set by_y {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}}
    set order [concat [lsort -command $by_y [lrange $strip 0 [expr {$half - 1}]]] \
                      [lsort -decreasing -command $by_y [lrange $strip $half end]]]
    dict set chains [lindex $chain_ids $k] [list $clock $order]
  }
}

# stitch
# a chain must not end on a synchronizer's first stage, whose output would then reach a port
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain_id entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry clock order
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && [string match $sync_first_stage [[lindex $order $i] getName]]} {incr i -1} {}
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  set in_port [$block findBTerm "scan_in\[$chain_id\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_id\]"]
    $in_port connect $net
  }
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # drop the RTL's tie on scan_out and hang the port on the last flop
  set out_port [$block findBTerm "scan_out\[$chain_id\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $drivers {
        if {[llength [$tie getITerms]] <= 3 && [string match "*tie*" [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $old
    }
  }
  # scan_out is gated by scan_mode, so it stays low in func and needs no port budget there
  set gate_master [[ord::get_db] findMaster $scan_out_gate]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_id"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain_id"]
  [$gate findITerm X] connect $gated
  $out_port connect $gated
  lassign [[lindex $order end] getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  puts $report [format "chain %d %s %d flops from %s to %s" $chain_id $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "scan: [dict size $chains] chains stitched"
