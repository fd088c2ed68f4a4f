# edge of a master that carries its signal pins, from the LEF shapes
proc pin_edge {master} {
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [dict create \
    S [tcl::mathfunc::max {*}$ys] \
    N [expr {$height - [tcl::mathfunc::min {*}$ys]}] \
    W [tcl::mathfunc::max {*}$xs] \
    E [expr {$width - [tcl::mathfunc::min {*}$xs]}]]
  lindex [lsort -stride 2 -index 1 -real $reach] 0
}

# the one macro of this master whose name holds the key
proc find_macro {master_name key} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$key*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "illegal macro: [llength $found] instances of $master_name match $key"
  }
  return [lindex $found 0]
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# row heights and widths
set placed_macros {}
dict for {row members} $macro_rows {
  set tallest 0.0
  set width 0.0
  foreach {key master_name facing} $members {
    set inst [find_macro $master_name $key]
    set master [$inst getMaster]
    set tallest [expr {max($tallest, double([$master getHeight]) / $dbu)}]
    set width [expr {$width + double([$master getWidth]) / $dbu + $macro_gap}]
  }
  dict set row_depth $row $tallest
  if {$width - $macro_gap > $core_x1 - $core_x0} {
    error "illegal macro: row $row needs [format %.1f [expr {$width - $macro_gap}]] um, the core is [format %.1f [expr {$core_x1 - $core_x0}]] um wide"
  }
}

# band A takes its share of the height left between the rows
set free_height [expr {$core_y1 - $core_y0 - [dict get $row_depth upper] - [dict get $row_depth middle] - [dict get $row_depth accumulator]}]
set band_a [expr {floor($band_a_share * $free_height / $row_height) * $row_height}]
set middle_top [expr {$core_y1 - [dict get $row_depth upper] - $band_a}]
set middle_top [expr {$core_y0 + floor(($middle_top - $core_y0) / $row_height) * $row_height}]
set accumulator_top [expr {$middle_top - [dict get $row_depth middle] - $macro_row_gap}]

# placement
dict for {row members} $macro_rows {
  set x $core_x0
  foreach {key master_name facing} $members {
    set inst [find_macro $master_name $key]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set edge [pin_edge $master]
    if {$edge eq $facing} {
      set orient R0
    } elseif {"$edge$facing" in {SN NS}} {
      set orient MX
    } else {
      error "illegal macro: $master_name has its pins on edge $edge and cannot face $facing"
    }
    switch $row {
      upper { set y [expr {$core_y1 - $height}] }
      middle { set y [expr {$middle_top - $height}] }
      accumulator { set y [expr {$accumulator_top - $height}] }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros [list $inst $row $facing $orient]
    puts [format "macro %-8s %-34s %s at (%.2f, %.2f), pins face %s" $key [$inst getName] $orient $x $y $facing]
    set x [expr {ceil(($x + $width + $macro_gap - $core_x0) / $site_width) * $site_width + $core_x0}]
  }
}

# keep-outs
# hard halos in front of every pin face, soft caps over the gaps of a row, a hard fill for the pocket behind the short middle macros
set row_x1 {}
foreach entry $placed_macros {
  lassign $entry inst row facing orient
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$facing eq "S"} {
    create_blockage -region [list $x0 [expr {max($core_y0, $y0 - $macro_pin_halo)}] $x1 $y0]
  } else {
    create_blockage -region [list $x0 $y1 $x1 [expr {min($core_y1, $y1 + $macro_pin_halo)}]]
  }
  if {$row eq "middle"} {
    set back [expr {$middle_top - [dict get $row_depth middle]}]
    if {$y0 - $back > 0.01} {
      create_blockage -region [list $x0 $back $x1 $y0]
    }
  }
  dict lappend row_boxes $row [list $x0 $y0 $x1 $y1]
}
dict for {row boxes} $row_boxes {
  set boxes [lsort -real -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $i] bx0 by0 bx1 by1
    if {$bx0 - $ax1 > 0.01} {
      create_blockage -soft -region [list $ax1 [expr {min($ay0, $by0)}] $bx0 [expr {max($ay1, $by1)}]]
    }
  }
}
# the back faces of the middle and accumulator rows are kept apart, because both carry full-height supply stripes on Metal4
set wall_x1 $core_x0
foreach entry $placed_macros {
  lassign $entry inst row
  if {$row in {middle accumulator}} {
    set wall_x1 [expr {max($wall_x1, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
create_blockage -region [list $core_x0 $accumulator_top $wall_x1 [expr {$accumulator_top + $macro_row_gap}]]

# rows keep clear of the macros' nBuLay and NWell, whose spacing rules reach about 3.2 um
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# legality
set checked {}
foreach entry $placed_macros {
  lassign $entry inst row facing orient
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "illegal macro: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ne $orient} {
    error "illegal macro: [$inst getName] is [$inst getOrient], its pin edge needs $orient"
  }
  foreach other $checked {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "illegal macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend checked $inst
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $placed_macros]} {
  error "illegal macro: the netlist holds $macro_count macros, the floorplan places [llength $placed_macros]"
}
