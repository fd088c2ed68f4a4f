source flow/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# area after scan insertion
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline, frozen
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs($sites * $site_width - $core_width) > 0.001} {
  error "floorplan: core $core_width x $core_height um is not a whole number of rows and sites"
}
if {abs($core_width + 2 * $core_margin - $die_width) > 0.001 || abs($core_height + 2 * $core_margin - $die_height) > 0.001} {
  error "floorplan: die $die_width x $die_height um is not the core with a margin of $core_margin um"
}

# a design that has outgrown the frozen outline stops here, before any placement is tried
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $core_utilization_limit} {
  error [format "floorplan: cells and macros fill %.1f%% of the frozen core, over the limit of %.0f%%; the outline must be reopened" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization_limit}]]
}

initialize_floorplan -site CoreSite -core_space $core_margin -rows $rows -sites $sites

# tracks
# the platform's tracks miss the cells' 0.48 um grid, so Metal1 to Metal5 get the site's pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks
set_routing_layers -signal $signal_layers

source flow/macros.tcl
source flow/pins.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
