source flow/load.tcl
source flow/procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set core [$block getCoreArea]

# keep-outs: every placement blockage, and the macros with a clearance round them
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# one cluster: the logic cells, then the tie cells that hold their inputs
# the flop's inputs are all tied low, so its clock stands still and its reset is asserted
# gate inputs take the two levels in turn, and no tie cell drives more than the library's fanout limit
set cells {}
set loads {high {} low {}}
set turn 0
foreach {master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  regsub {^sg13g2_(.*)_\d+$} $master_name {\1} function
  for {set k 0} {$k < $count} {incr k} {
    set cell ${function}_$k
    lappend cells [list $cell $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$master isSequential]} {
        set level low
      } else {
        set level [lindex {high low} [expr {[incr turn] % 2}]]
      }
      dict lappend loads $level [list $cell [$mterm getName]]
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

# cells side by side in two rows, cut where the first row passes half the width
set total 0
foreach entry $cells {
  incr total [[lindex $entry 1] getWidth]
}
set slots {}
set x 0
set row 0
foreach entry $cells {
  set width [[lindex $entry 1] getWidth]
  if {$row == 0 && $x > 0 && $x + $width / 2 > $total / 2} {
    set cluster_width $x
    set x 0
    set row 1
  }
  lappend slots [list {*}$entry $x $row]
  incr x $width
}
set cluster_width [expr {max($cluster_width, $x)}]
set cluster_height [expr {2 * $row_height}]

# spots on the site and row grid, nearest first, out to the search radius
set search [expr {round($spare_search * $dbu)}]
set step [expr {10 * $site_width}]
set offsets {}
for {set dx [expr {-$search / $step * $step}]} {$dx <= $search} {incr dx $step} {
  for {set dy [expr {-$search / $row_height * $row_height}]} {$dy <= $search} {incr dy $row_height} {
    lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# lower-left corner of the free cluster footprint nearest to a point, or nothing
proc find_spot {x y} {
  global core row_x row_y site_width row_height cluster_width cluster_height offsets keepouts cluster_boxes
  set x [expr {$x - $cluster_width / 2}]
  set y [expr {$y - $cluster_height / 2}]
  set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
  set y [expr {$row_y + ($y - $row_y) / $row_height * $row_height}]
  foreach offset $offsets {
    lassign $offset distance dx dy
    set box [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {$x + $dx + $cluster_width}] [expr {$y + $dy + $cluster_height}]]
    if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] || \
        [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue
    if {[overlaps $box $keepouts] || [overlaps $box $cluster_boxes]} continue
    return [lrange $box 0 1]
  }
  return {}
}

# one cluster at a spot, fixed, with its tie nets, returning its centre
proc place_cluster {spot} {
  global block slots ties row_orient row_height cluster_width cluster_height cluster_boxes clusters
  set prefix [format "spare_%02d" [llength $clusters]]
  lassign $spot x0 y0
  foreach slot $slots {
    lassign $slot cell master x row
    set inst [odb::dbInst_create $block $master ${prefix}_$cell]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$x0 + $x}] $y
    $inst setPlacementStatus FIRM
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
    $net setDoNotTouch 1
  }
  foreach slot $slots {
    [$block findInst ${prefix}_[lindex $slot 0]] setDoNotTouch 1
  }
  lappend cluster_boxes [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
  set centre [list [expr {$x0 + $cluster_width / 2}] [expr {$y0 + $cluster_height / 2}]]
  lappend clusters $centre
  return $centre
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# control and state registers, data words aside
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
  if {$control} { lappend controls [list $name {*}[centre $inst]] }
}
if {![llength $controls]} {
  error "spares: no control register matches the settings"
}

# clusters where the control registers have landed
# each goes to the register with the most open registers in its planning radius, which leaves room
# for the move to a free spot; a register counts as covered once a placed cluster lies within reach
set clusters {}
set cluster_boxes {}
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set plan [expr {$reach - hypot($cluster_width, $cluster_height) / 2}]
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
  set spot [find_spot [lindex $best 1] [lindex $best 2]]
  if {![llength $spot]} {
    error "spares: no free spot within $spare_search um of [lindex $best 0]"
  }
  lassign [place_cluster $spot] cx cy
  set still_open {}
  foreach register $open {
    if {$register ne $best && hypot([lindex $register 1] - $cx, [lindex $register 2] - $cy) > $reach} {
      lappend still_open $register
    }
  }
  set open $still_open
}
set control_clusters [llength $clusters]

# sparse grid over the lanes and the accumulator, where no cluster stands within half a pitch
set pitch [expr {$spare_grid_pitch * $dbu}]
foreach pattern $spare_grid_modules {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "spares: no cell matches $pattern"
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
  set lines [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]

  # a grid square that holds none of these cells, such as one over a macro, gets no cluster
  set filled {}
  foreach x $xs y $ys {
    set i [expr {min($columns - 1, int(($x - $x0) * $columns / max(1, $x1 - $x0)))}]
    set j [expr {min($lines - 1, int(($y - $y0) * $lines / max(1, $y1 - $y0)))}]
    dict set filled $i,$j 1
  }
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      if {![dict exists $filled $i,$j]} continue
      set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $lines)}]
      set near 0
      foreach cluster $clusters {
        if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) < $pitch / 2} { set near 1 }
      }
      if {$near} continue
      set spot [find_spot $x $y]
      if {![llength $spot]} {
        error "spares: no free spot within $spare_search um of the grid point [expr {$x / $dbu}] [expr {$y / $dbu}]"
      }
      place_cluster $spot
    }
  }
}

# supply pins of the new cells
global_connect

# reach of every control register, measured to the nearest cluster centre
set farthest 0
foreach register $controls {
  lassign $register name x y
  set nearest 1e30
  foreach cluster $clusters {
    set nearest [expr {min($nearest, hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}

set area 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
}
puts [format "spares: %d clusters, %d at %d control registers and %d on the grid, %d cells, %.0f um2" \
  [llength $clusters] $control_clusters [llength $controls] [expr {[llength $clusters] - $control_clusters}] $count $area]
puts [format "spares: every control register within %.1f um of a cluster, the farthest %s" [expr {$farthest / $dbu}] $farthest_name]
if {$farthest > $reach} {
  error [format "spares: %s lies %.1f um from the nearest cluster, over %d um" $farthest_name [expr {$farthest / $dbu}] \
    [expr {$spare_reach - $spare_reach_margin}]]
}

check_endpoints $::env(RESULTS_DIR)/4_spares_unconstrained.rpt

write_db $::env(RESULTS_DIR)/4_spares.odb
write_def $::env(RESULTS_DIR)/4_spares.def
