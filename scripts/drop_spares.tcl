# Trial of run R38: the spare stage's database with some of its spare cells taken out again, written for the rest of
# the flow, to show how far the layout after the clock tree moves when the placement before it changes slightly.
# SPARE_DROP: all (every spare cell; the rest of the flow must then give the reference layout), gates (the three
# spare clock gates and their tie cells) or others (every spare cell but the gates and their tie cells).
# Nets left with no pin are removed. Not part of the release flow.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set drop $::env(SPARE_DROP)
if {$drop ni {all gates others}} { error "drop_spares: SPARE_DROP must be all, gates or others, not '$drop'" }

foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set gate [string match spare_gate_* $name]
  if {$drop eq "all" || ($drop eq "gates" && $gate) || ($drop eq "others" && !$gate)} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells
  }
}
if {$cells == 0} { error "drop_spares: no spare cell found" }
set nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr nets
  }
}
puts "drop_spares: $drop, $cells spare cells and $nets nets without pins removed"
write_db $::env(OUT_DB)
