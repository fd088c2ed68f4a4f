source flow/load.tcl
source flow/procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(RESULTS_DIR)/5_spares

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port that drives a register's clock pin, through the design's own gates and buffers
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
  }
  return ""
}

# one cluster's cells: the logic cells, the flop and the tie cells
# the flop's data, scan input and scan enable are tied low and its reset is held asserted, so its output is 0; its clock
# pin hangs below the domain's spare gate
# gate inputs take the two levels in turn, and no tie cell drives more than the library's fanout limit
proc cluster_cells {} {
  global db spare_cluster spare_tie_high spare_tie_low spare_tie_fanout
  set cells {}
  set loads {high {} low {}}
  set turn 0
  foreach {master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    regsub {^sg13g2_(.*)_\d+$} $master_name {\1} function
    for {set k 0} {$k < $count} {incr k} {
      set cell ${function}_$k
      lappend cells [list $cell $master]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {[$master isSequential]} {
          if {$pin eq "CLK"} continue
          set level low
        } else {
          set level [lindex {high low} [expr {[incr turn] % 2}]]
        }
        dict lappend loads $level [list $cell $pin]
      }
    }
  }
  set ties {}
  foreach {level master_name} [list high $spare_tie_high low $spare_tie_low] {
    regsub {^sg13g2_} $master_name {} function
    set pins [dict get $loads $level]
    for {set k 0} {$k * $spare_tie_fanout < [llength $pins]} {incr k} {
      lappend cells [list ${function}_$k [$db findMaster $master_name]]
      lappend ties [list ${function}_$k ${level}_$k [lrange $pins [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]]]
    }
  }
  return [list $cells $ties]
}

if {$::env(SPARES) eq "skip"} {
  puts "spares: skipped, the placement passes on unchanged"
} else {
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign [$first_row getOrigin] row_x row_y
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # control and state registers, data words aside, each with the clock port of its domain
  set flop_masters [dict values $scan_twins]
  set controls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    set name [$inst getName]
    set control 0
    foreach pattern $spare_control_registers {
      if {[string match $pattern $name]} { set control 1 }
    }
    foreach pattern $spare_data_registers {
      if {[string match $pattern $name]} { set control 0 }
    }
    if {!$control} continue
    set port [clock_port $inst]
    if {$port ni $spare_clock_ports} {
      error "spares: control register $name is clocked from '$port', not from one of $spare_clock_ports"
    }
    lappend controls [list $name {*}[centre $inst] $port]
  }
  if {![llength $controls]} {
    error "spares: no control register matches the settings"
  }

  # free sites of the legal placement, row by row, in bins of 20 um, to judge how much room a centre has
  set bin [expr {20 * $dbu}]
  set occupied {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend occupied_boxes all [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict lappend occupied_boxes all [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach box [dict get $occupied_boxes all] {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$row_y + max(0, ($y0 - $row_y) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
      if {[dict exists $row_spans $y]} { dict lappend occupied $y [list $x0 $x1] }
    }
  }
  set free_bins {}
  dict for {y span} $row_spans {
    lassign $span start end
    set x $start
    set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    foreach interval [concat $taken [list [list $end $end]]] {
      lassign $interval a b
      if {$a > $x} {
        for {set k [expr {$x / $bin}]} {$k <= ($a - 1) / $bin} {incr k} {
          dict lappend free_bins $y,$k [list $x $a]
        }
      }
      set x [expr {max($x, $b)}]
    }
  }
  unset occupied occupied_boxes

  # free area within a radius of a point, in um2
  proc free_area {cx cy radius} {
    global free_bins row_spans row_height bin dbu
    set area 0
    dict for {y span} $row_spans {
      set dy [expr {abs($y + $row_height / 2 - $cy)}]
      if {$dy > $radius} continue
      set dx [expr {sqrt(double($radius) * $radius - double($dy) * $dy)}]
      set a [expr {$cx - $dx}]
      set b [expr {$cx + $dx}]
      set seen {}
      for {set k [expr {int($a) / $bin}]} {$k <= int($b) / $bin} {incr k} {
        if {![dict exists $free_bins $y,$k]} continue
        foreach interval [dict get $free_bins $y,$k] {
          if {[dict exists $seen $interval]} continue
          dict set seen $interval 1
          lassign $interval x0 x1
          set area [expr {$area + max(0, min($x1, $b) - max($x0, $a)) * $row_height}]
        }
      }
    }
    return [expr {$area / $dbu / $dbu}]
  }

  # the room a cluster wants about its centre: its cells' area, taken three times, within three quarters of the spread
  set cluster_area 0.0
  foreach entry [lindex [cluster_cells] 0] {
    set master [lindex $entry 1]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set room_radius [expr {0.75 * $spare_spread * $dbu}]
  set room_wanted [expr {3 * $cluster_area}]

  # cluster centres where the control registers stand: each at the register with the most open registers within the
  # planning radius, which is the reach less the spread of a cluster and less the later movement of a register
  set plan [expr {($spare_reach - $spare_spread - $spare_register_movement) * $dbu}]
  set centres {}
  set open $controls
  while {[llength $open]} {
    set best_count 0
    foreach register $open {
      lassign $register name x y
      set count 0
      foreach other $open {
        if {hypot([lindex $other 1] - $x, [lindex $other 2] - $y) <= $plan} { incr count }
      }
      if {$count > $best_count} {
        set best_count $count
        set best $register
      }
    }
    lassign $best name cx cy port
    lappend centres [list $cx $cy control $port]
    set still_open {}
    foreach register $open {
      if {hypot([lindex $register 1] - $cx, [lindex $register 2] - $cy) > $plan} {
        lappend still_open $register
      }
    }
    set open $still_open
  }
  set control_clusters [llength $centres]

  # each control cluster takes the domain of most of the control registers nearest to it, its first register's
  # domain where none is
  set votes {}
  foreach register $controls {
    lassign $register name x y port
    set nearest 1e30
    for {set i 0} {$i < $control_clusters} {incr i} {
      set distance [expr {hypot([lindex $centres $i 0] - $x, [lindex $centres $i 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set index $i
      }
    }
    dict incr votes $index,$port
  }
  for {set i 0} {$i < $control_clusters} {incr i} {
    set most 0
    foreach port $spare_clock_ports {
      if {[dict exists $votes $i,$port] && [dict get $votes $i,$port] > $most} {
        set most [dict get $votes $i,$port]
        lset centres $i 3 $port
      }
    }
  }

  # sparse grid over the lanes and the accumulator, where no cluster stands within half a pitch; a grid square that
  # holds none of these cells, such as one over a macro, gets no cluster, and a centre goes to the served cell nearest
  # to the square's middle, so that it lies among placed cells
  set grid_cells {}
  foreach pattern $spare_grid_modules {
    set points {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lappend points [centre $inst]
    }
    if {![llength $points]} {
      error "spares: no cell matches $pattern"
    }
    lappend grid_cells $points
  }
  proc grid_centres {pitch} {
    global grid_cells centres grid_points
    set found {}
    set grid_points {}
    set part 0
    foreach points $grid_cells {
      incr part
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set x0 [tcl::mathfunc::min {*}$xs]
      set y0 [tcl::mathfunc::min {*}$ys]
      set x1 [tcl::mathfunc::max {*}$xs]
      set y1 [tcl::mathfunc::max {*}$ys]
      set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
      set lines [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
      set filled {}
      foreach point $points {
        lassign $point x y
        set i [expr {min($columns - 1, int(($x - $x0) * $columns / max(1, $x1 - $x0)))}]
        set j [expr {min($lines - 1, int(($y - $y0) * $lines / max(1, $y1 - $y0)))}]
        dict lappend filled $i,$j $point
      }
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
          if {![dict exists $filled $i,$j]} continue
          set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
          set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $lines)}]
          set near 0
          foreach centre [concat $centres $found] {
            if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $pitch / 2} { set near 1 }
          }
          if {$near} continue
          lappend found [list $x $y $part,$i,$j]
          dict set grid_points $part,$i,$j [dict get $filled $i,$j]

        }
      }
    }
    return $found
  }

  # a grid centre goes to the served cell nearest to its square's middle that has room about it, or else to the one of
  # the nearest 40 with the most room
  proc grid_centre {x y points} {
    global room_radius room_wanted spare_grid_clock
    set ranked {}
    foreach point $points {
      lappend ranked [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] {*}$point]
    }
    set most -1
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 39] {
      lassign $entry distance px py
      set room [free_area $px $py $room_radius]
      if {$room >= $room_wanted} { return [list $px $py grid $spare_grid_clock] }
      if {$room > $most} {
        set most $room
        set best [list $px $py grid $spare_grid_clock]
      }
    }
    return $best
  }

  # the cluster count is held: the grid takes the pitch nearest to the set one that gives the clusters the control
  # registers leave
  set wanted [expr {$spare_cluster_count - $control_clusters}]
  set grid {}
  for {set step 0} {$step <= $spare_grid_pitch_range} {incr step} {
    foreach pitch_um [lsort -unique [list [expr {$spare_grid_pitch - $step}] [expr {$spare_grid_pitch + $step}]]] {
      set grid [grid_centres [expr {$pitch_um * $dbu}]]
      if {[llength $grid] == $wanted} break
    }
    if {[llength $grid] == $wanted} break
  }
  if {[llength $grid] != $wanted} {
    error "spares: no grid pitch within $spare_grid_pitch_range um of $spare_grid_pitch um gives $wanted grid clusters"
  }
  puts "spares: grid pitch $pitch_um um for $wanted clusters on the grid"
  foreach point $grid {
    lassign $point x y square
    lappend centres [grid_centre $x $y [dict get $grid_points $square]]
  }

  # each domain's spare gate, with its tie cell, stands beside the domain's clock port and takes the port's net, ahead
  # of the domain's own gates, so that its branch starts at the root of the domain's tree; every domain has clusters
  foreach port $spare_clock_ports {
    if {[lsearch -index 3 -exact $centres $port] < 0} {
      error "spares: no cluster serves the domain of $port"
    }
  }

  # every placed cell is held while the spare cells are legalized into free sites
  set held {}
  foreach inst [$block getInsts] {
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
  }

  # the domains' clock nets: a spare gate on each clock port's net, its output net to the domain's spare flops
  set scan_enable [[$block findBTerm $spare_scan_enable] getNet]
  foreach port $spare_clock_ports {
    set port_net [[$block findBTerm $port] getNet]
    dict set clock_nets $port [list $port_net [odb::dbNet_create $block spare_clock_$port]]
  }

  # the cells of each cluster start on its centre, and the legalizer takes each, the largest first, to the nearest
  # free sites
  set clusters {}
  for {set i 0} {$i < [llength $centres]} {incr i} {
    lassign [lindex $centres $i] cx cy kind port
    set prefix [format "spare_%02d" $i]
    lassign [cluster_cells] cells ties
    set row [expr {$row_y + ($cy - $row_y) / $row_height * $row_height}]
    set names {}
    foreach entry $cells {
      lassign $entry cell master
      set inst [odb::dbInst_create $block $master ${prefix}_$cell]
      set x [expr {$cx - [$master getWidth] / 2}]
      set site_x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
      if {[dict exists $row_orient $row]} { $inst setOrient [dict get $row_orient $row] }
      $inst setLocation $site_x $row
      $inst setPlacementStatus PLACED
      lappend names ${prefix}_$cell
    }
    foreach tie $ties {
      lassign $tie cell level pins
      set net [odb::dbNet_create $block ${prefix}_$level]
      foreach iterm [[$block findInst ${prefix}_$cell] getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      foreach pin $pins {
        lassign $pin load mterm
        [[$block findInst ${prefix}_$load] findITerm $mterm] connect $net
      }
    }
    lassign [dict get $clock_nets $port] port_net spare_net
    [[$block findInst ${prefix}_sdfrbpq_0] findITerm CLK] connect $spare_net
    lappend clusters [list $prefix $cx $cy $kind $port $names]
  }

  # the spare gates at the clock ports, in the core; the enable is tied low by a tie cell beside the gate
  set core [$block getCoreArea]
  set gates {}
  foreach port $spare_clock_ports {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
    set row [expr {$row_y + ($py - $row_y) / $row_height * $row_height}]
    set names {}
    foreach {cell master_name} [list gate_$port $spare_gate gate_${port}_tielo $spare_tie_low] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_$cell]
      set site_x [expr {$row_x + ($px - [$master getWidth] / 2 - $row_x) / $site_width * $site_width}]
      if {[dict exists $row_orient $row]} { $inst setOrient [dict get $row_orient $row] }
      $inst setLocation $site_x $row
      $inst setPlacementStatus PLACED
      lappend names spare_$cell
    }
    lassign [dict get $clock_nets $port] port_net spare_net
    set gate [$block findInst spare_gate_$port]
    set tie [odb::dbNet_create $block spare_gate_${port}_low]
    foreach iterm [[$block findInst spare_gate_${port}_tielo] getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $tie }
    }
    [$gate findITerm GATE] connect $tie
    [$gate findITerm CLK] connect $port_net
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $spare_net
    lappend gates [list spare_gate_$port $px $py gate $port $names]
  }

  detailed_placement -max_displacement [list $spare_spread $spare_spread] -use_diamond_legalizer

  # nothing but the spares has moved, and the held cells are released again
  set moved {}
  foreach entry $held {
    lassign $entry inst status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
    $inst setPlacementStatus $status
  }
  if {[llength $moved]} {
    error "spares: [llength $moved] placed cells moved, such as [lrange $moved 0 4]"
  }

  # each cluster and gate complete within its spread, its cells fixed, and its logic cells, tie cells and tie nets held
  # against change; the flops and the spare gates are held only once the clock trees are built (DR23), since the tree
  # stage takes their clock pins off the nets while it builds the domains' trees
  set widest 0
  set over {}
  foreach cluster [concat $clusters $gates] {
    lassign $cluster prefix cx cy kind port names
    set spread 0
    foreach name $names {
      set inst [$block findInst $name]
      if {![$inst isPlaced]} { error "spares: $name found no free site" }
      lassign [centre $inst] x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      set spread [expr {max($spread, $distance)}]
      if {$distance > $widest} {
        set widest $distance
        set widest_name $name
      }
      $inst setPlacementStatus FIRM
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    if {$spread > $spare_spread * $dbu} {
      lappend over [format "%s (%s) %.1f um" $prefix $kind [expr {$spread / $dbu}]]
    }
  }
  if {[llength $over]} {
    error "spares: [llength $over] clusters spread over $spare_spread um from their centres: $over"
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_(\d+_(high|low)_\d+|gate_.*_low)$} [$net getName]]} { $net setDoNotTouch 1 }
  }

  # reach of every control register, to the farthest cell of its nearest cluster
  set farthest 0
  foreach register $controls {
    lassign $register name x y
    set nearest 1e30
    foreach cluster $clusters {
      set far 0
      foreach cell [lindex $cluster 5] {
        lassign [centre [$block findInst $cell]] sx sy
        set far [expr {max($far, hypot($sx - $x, $sy - $y))}]
      }
      set nearest [expr {min($nearest, $far)}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name $name
    }
  }

  # supply pins of the new cells
  global_connect

  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  set domains {}
  foreach cluster $clusters {
    dict incr domains [lindex $cluster 4]
  }
  puts [format "spares: %d clusters, %d at %d control registers and %d on the grid, %d cells, %.0f um2" \
    [llength $clusters] $control_clusters [llength $controls] [expr {[llength $clusters] - $control_clusters}] $count $area]
  puts "spares: flops by domain: $domains, one spare gate in each, beside its clock port"
  puts [format "spares: every cell within %.1f um of its cluster's centre, the farthest %s" [expr {$widest / $dbu}] $widest_name]
  puts [format "spares: every control register within %.1f um of the farthest cell of its nearest cluster, the farthest %s" \
    [expr {$farthest / $dbu}] $farthest_name]
  if {$farthest > $spare_reach * $dbu} {
    error [format "spares: %s lies %.1f um from the farthest cell of its nearest cluster, over %d um" $farthest_name \
      [expr {$farthest / $dbu}] $spare_reach]
  }
  check_placement -verbose
}



write_db $out.odb
write_def $out.def
write_verilog $out.v
