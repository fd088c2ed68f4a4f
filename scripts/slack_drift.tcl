foreach name {FLOW_INPUT_DB DRIFT_STAGE DRIFT_OUT} {
  if {![info exists ::env($name)]} {
    puts "slack_drift: ERROR, $name is not set"
    exit 1
  }
}
set stage $::env(DRIFT_STAGE)

# each stage timed as the flow times it there
# detailed placement has the functional constraints alone, ideal clocks and the plain wire values,
# later stages have every scene, propagated clocks and the estimates from the extraction rules
switch $stage {
  placed {
    source flow/load.tcl
    estimate_parasitics -placement
    set scene_args {}
  }
  tree {
    set ::clock_tree_built 1
    source flow/load_scenes.tcl
    estimate_parasitics -placement
    set scene_args {-scene slow}
  }
  routes {
    set ::clock_tree_built 1
    source flow/load_scenes.tcl
    estimate_parasitics -global_routing
    set scene_args {-scene slow}
  }
  extracted {
    set ::clock_tree_built 1
    source flow/load_scenes.tcl
    source flow/procs.tcl
    read_extraction $::env(PLATFORM_DIR)/$extraction_rules [file rootname $::env(DRIFT_OUT)].spef
    set scene_args {-scene slow}
  }
  default {
    puts "slack_drift: ERROR, unknown stage $stage"
    exit 1
  }
}

# worst endpoints of the functional mode at the slow corner, one path each
if {$stage eq "extracted"} {
  set count $::env(DRIFT_COUNT)
  set rows {}
  foreach path [find_timing_paths -path_delay max {*}$scene_args -group_path_count $count -endpoint_path_count 1] {
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
  if {[llength $rows] < $count} {
    puts "slack_drift: ERROR, only [llength $rows] timed endpoints"
    exit 1
  }
} else {
  set in [open $::env(DRIFT_ENDPOINTS)]
  set rows {}
  foreach line [split [string trim [read $in]] \n] {
    set name [lindex $line 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set slack none
    if {$pin ne "NULL" && $pin ne ""} {
      set paths [find_timing_paths -path_delay max {*}$scene_args -to $pin -group_path_count 1]
      if {[llength $paths]} { set slack [get_property [lindex $paths 0] slack] }
    }
    lappend rows [list $name $slack]
  }
  close $in
}

set out [open $::env(DRIFT_OUT) w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "slack_drift: $stage, [llength $rows] endpoints written to $::env(DRIFT_OUT)"
