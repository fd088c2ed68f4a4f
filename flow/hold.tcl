# hold buffers whose output keeps more hold slack than their own delay and the floor, worst over every scene, most to
# spare first: the candidates for removal after routing, and the count of make hold-probe
# the delay is the arc's least over the scenes, so the test is a first choice and the removal is timed on its own
proc hold_buffer_candidates {floor} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch]} continue
    set a [$inst findITerm A]
    set x [$inst findITerm X]
    if {$a eq "NULL" || $x eq "NULL" || [$a getNet] eq "NULL" || [$x getNet] eq "NULL"} continue
    set output [get_pins $name/X]
    set delay 1e30
    foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
      foreach property {delay_min_rise delay_min_fall} {
        set value [get_property $edge $property]
        if {[string is double -strict $value]} { set delay [expr {min($delay, $value)}] }
      }
    }
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || $delay >= 1e30} continue
    if {$slack - $delay >= $floor} { lappend found [list $name [expr {$slack - $delay}]] }
  }
  return [lsort -real -decreasing -index 1 $found]
}
