# Probe of run R41: do the domains' clock trees change with the spare cells in free sites when the placement ahead of
# the tree is otherwise the same? Not part of the release flow.
# TREE_PROBE=ports: the tree stage's first steps (port buffers, the test controls' buffer trees, legalization) on a
# detailed placement, written to TREE_PROBE_OUT, so that the spare stage can run after them.
# TREE_PROBE=tree: the domains' trees built as the tree stage builds them, and their clock buffers counted by clock
# port. TREE_PROBE_SPARES: keep (the spares stay, their clock pins off the nets as in the tree stage), drop (the spares
# and the nets left without pins removed) or block (the same, with a placement blockage over each spare's outline).
source flow/load_scenes.tcl
source flow/procs.tcl
set block [ord::get_db_block]

switch $::env(TREE_PROBE) {
  ports {
    buffer_ports
    estimate_parasitics -placement
    repair_design -case_ports -slew_margin $slew_margin
    detailed_placement
    write_db $::env(TREE_PROBE_OUT)
  }
  tree {
    set spares $::env(TREE_PROBE_SPARES)
    if {$spares eq "keep"} {
      detach_spare_clock_pins
    } elseif {$spares in {drop block}} {
      foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
      }
      set cells 0
      foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {$spares eq "block"} {
          set box [$inst getBBox]
          odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
      }
      if {$cells == 0} { error "tree_probe: no spare cell to $spares" }
      foreach net [$block getNets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          $net setDoNotTouch 0
          odb::dbNet_destroy $net
        }
      }
    } elseif {$spares ne "none"} {
      error "tree_probe: TREE_PROBE_SPARES must be none, keep, drop or block, not '$spares'"
    }
    set macro_clock_pins [macro_clock_pins]
    foreach mode {func shift} {
      set_mode $mode
      set_clock_latency -$macro_clock_advance $macro_clock_pins
    }
    set_mode func
    build_clock_trees $cts_cluster_size $cts_buffer_distance $cts_max_skew
    set counts [dict create clk_core 0 clk_sample 0 HCLK 0]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set port [lindex [clock_chain [$inst findITerm A]] end]
      if {![dict exists $counts $port]} { error "tree_probe: [$inst getName] traces to '$port', not to a clock port" }
      dict incr counts $port
    }
    puts "tree_probe: spares $spares, clock buffers by clock port: $counts"
  }
  default {
    error "tree_probe: TREE_PROBE must be ports or tree, not '$::env(TREE_PROBE)'"
  }
}
