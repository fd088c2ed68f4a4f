# signal pins where release 1.2 placed them, so that the chip keeps the same abstract
# The table lists each pin's shape in the abstract's coordinates, whose origin is the die's lower left corner.
set die_origin [lrange [ord::get_die_area] 0 1]
set pin_table [open flow/pins_release_1_2.txt]
set placed 0
foreach line [split [read $pin_table] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    pin { set pin_name [lindex $words 1] }
    shape {
      if {$pin_name in {VDD VSS}} {
        continue
      }
      lassign [lrange $words 1 end] layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0 + [lindex $die_origin 0]}]
      set y [expr {($y1 + $y2) / 2.0 + [lindex $die_origin 1]}]
      place_pin -pin_name $pin_name -layer $layer -location [list $x $y] -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
      incr placed
    }
  }
}
close $pin_table
if {$placed != [llength [get_ports *]]} {
  error "pins: $placed pins placed from the table, the netlist has [llength [get_ports *]] ports"
}
