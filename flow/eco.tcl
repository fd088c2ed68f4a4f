set ::clock_tree_built 1
source flow/load_scenes.tcl
source flow/procs.tcl
set reports $::env(RESULTS_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_final {} {
  write_db $::env(RESULTS_DIR)/9_final.odb
  write_def $::env(RESULTS_DIR)/9_final.def
  write_verilog $::env(RESULTS_DIR)/9_final.v
  write_verilog -include_pwr_gnd -remove_cells $::fill_cells $::env(RESULTS_DIR)/9_final_supplies.v
}

# the reference layout has no spares and takes no fix
if {$::env(SPARES) eq "skip"} {
  write_report $reports/9_eco.rpt [list "eco: no spares, layout passed on unchanged"]
  close [open $::env(RESULTS_DIR)/9_final_taken.txt w]
  write_final
  exit
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the spare gate above a spare flop's clock pin
proc spare_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match spare_gate_* [$inst getName]]} { return [string range [$inst getName] 11 end] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the net at the head of a chain of buffers and inverters, with the chain's polarity
proc net_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $inverted]
}

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# pins moved from net to net, with every net they leave or join routed again
set touched {}
set moves {}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  lappend ::moves [format "%-24s %-8s %-36s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# the smp_ready fix: busy_before on the clk_sample spare flop nearest to smp_ready, and the new term from an inverter
# and a NOR2 of its cluster
set ready [find_inst {u_capture.smp_ready$_DFF_PP0_}]
set busy_copy [find_inst {u_sync_busy.stage2$_DFF_PP1_}]
# u_sync_busy.stage2 resets to 1, so synthesis keeps it as a reset-to-0 cell that holds the complement, and the copy
# of busy itself is the output of the inverter on its Q net
set busy_net ""
foreach iterm [[[$busy_copy findITerm Q] getNet] getITerms] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    set busy_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$busy_net eq ""} { error "eco: no inverter on the Q net of [$busy_copy getName]" }

set flop ""
foreach inst [$block getInsts] {
  if {![string match spare_*_sdfrbpq_0 [$inst getName]] || [spare_domain $inst] ne "clk_sample"} continue
  if {$flop eq "" || [distance $inst $ready] < [distance $flop $ready]} { set flop $inst }
}
if {$flop eq ""} { error "eco: no clk_sample spare flop" }
set cluster [string range [$flop getName] 0 [string last _sdfrbpq_0 [$flop getName]]-1]
set inverter [find_inst ${cluster}_inv_0]
set nor [find_inst ${cluster}_nor2_0]
set taken [list $flop $inverter $nor]

# the flop joins the leaf net of smp_ready's clock, so that the new paths stand between registers of one leaf; the
# spare tree, unbalanced against the domain's, and its closed gate stay as they are
set leaf [[$ready findITerm CLK] getNet]
if {[fanout $leaf] >= $eco_max_fanout} {
  error "eco: [$leaf getName] drives [fanout $leaf] pins already, the limit is $eco_max_fanout"
}

# the flop's reset comes from the branch of smp_ready's reset tree nearest to it that has a load to spare
set reset_root [net_root [[$ready findITerm RESET_B] getNet]]
set reset_net ""
foreach inst [$block getInsts] {
  if {[distance $inst $flop] > $eco_reset_reach * $dbu} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [fanout $net] >= $eco_max_fanout} continue
    if {[net_root $net] ne $reset_root} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set reach [distance [$driver getInst] $flop]
    if {$reset_net eq "" || $reach < $reset_reach} {
      set reset_net $net
      set reset_reach $reach
    }
  }
}
if {$reset_net eq ""} {
  error "eco: no branch of [lindex $reset_root 0] with a load to spare within $eco_reset_reach um of [$flop getName]"
}

global_route -start_incremental
foreach inst $taken {
  $inst setDoNotTouch 0
}
set old_term [[$ready findITerm D] getNet]
set held_net [new_net eco_smp_ready_held]
# the flop keeps its spare name, and its output net takes the register's name, which the equivalence checks pair
set before_net [new_net u_capture.busy_before]
set next_net [new_net eco_smp_ready_next]
reconnect $flop CLK $leaf
reconnect $flop RESET_B $reset_net
reconnect $flop D $busy_net
reconnect $flop Q $before_net
reconnect $inverter A $old_term
reconnect $inverter Y $held_net
reconnect $nor A $held_net
reconnect $nor B $before_net
reconnect $nor Y $next_net
reconnect $ready D $next_net
foreach inst $taken {
  $inst setDoNotTouch 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[fanout $net] > $eco_max_fanout} {
    error "eco: $name drives [fanout $net] pins, over the limit of $eco_max_fanout"
  }
}

# metal only: every cell stays where it stands, and only the touched nets are routed again
set nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr nets
}
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
detailed_route -output_drc $reports/9_eco_drc.rpt -or_seed $route_seed -verbose 1
set faults [check_antennas -report_file $reports/9_eco_antenna.rpt]
if {$faults} {
  error "eco: $faults nets break the antenna rules, which a metal-only fix must meet without diodes"
}
check_placement -verbose

# the new paths on extracted wires, worst over the scenes
read_extraction $::env(PLATFORM_DIR)/$extraction_rules $::env(RESULTS_DIR)/9_eco.spef
set timing {}
foreach pin [list [$flop getName]/D [$flop getName]/RESET_B [$ready getName]/D] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  lappend timing [format "eco: %-32s setup %.3f ns hold %.3f ns" $pin $setup $hold]
  if {$setup < 0 || $hold < 0} { lappend failed $pin }
}

set lines [list "eco: cluster $cluster, [format %.1f [expr {[distance $flop $ready] / double($dbu)}]] um from smp_ready, $nets nets routed again"]
lappend lines "eco: taken [join [lmap inst $taken {$inst getName}] { }]"
lappend lines {*}$moves {*}$timing
write_report $reports/9_eco.rpt $lines
if {[info exists failed]} {
  error "eco: timing missed at $failed"
}
set out [open $::env(RESULTS_DIR)/9_final_taken.txt w]
puts $out [join [lmap inst $taken {$inst getName}] \n]
close $out

write_final
