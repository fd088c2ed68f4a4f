R28: release 1.3's layout runs
==============================

Six layout runs of release 1.3 decided something, each ``make final`` at 8
threads on main, then sign-off checks with ``--only`` on the final layout.

Pins. The reference flow of commit 0f6e5c7 on release 1.2's RTL (no record of
its own, killed after its slack and power checks) placed the west pins 4.2 um
lower than release 1.2's abstract, because the pin placer follows the netlist.
``scripts/pin_table.py`` wrote the table of release 1.2's abstract
(``flow/pins_release_1_2.txt``, from ``make eco-handoff`` at 0f6e5c7), and
``flow/pins.tcl`` now places each signal pin from it. The floorplan's pins
equal release 1.2's DEF pin for pin, and R26 and every later run used this.

Spare grid. The first run with spares on main stopped in the spare stage::

    Error: spares.tcl, 253 spares: no free spot within 150 um of the grid point 949 566

The grid point lay over the accumulator macros, where no lane or accumulator
cell stands. A grid square that holds none of the cells it serves now gets no
cluster.

Macro clock slew. The next run stopped in the downsizing stage on the limit
check::

    u_core.u_accumulator.u_accmean.u_macro/A_CLK    0.38    0.42   -0.04 (VIOLATED)

One clock leaf (``clknet_leaf_4_clk_core``) drove the clock pins of
``u_accmean`` and ``u_cov_re1``, about 700 um apart, and the router's repair
does not buffer a macro's clock pin. The step after the tree that buffers clock
sinks more than 200 um from their driver skipped macros. It now serves the
macros' clock pins too, and the run routed with no limit left.

Release 1.3's layout, first form (commit 8087131, the RTL of the release).
The final report gave slow setup +0.410 ns and fast hold +0.077 ns, and the
sign-off checks on it (``--only`` of every layout check) passed. The figures
are in the table below, against the reference R26.

Reach. ``make spare-report`` on that layout failed::

    control registers 242, each within 101.9 um of a cluster centre (reach 100 um)  FAIL

The spare stage had every control register within 99.7 um of a cluster on the
global placement, but legalization and repair moved one by 2.2 um. The stage now
plans the clusters to 90 um (``spare_reach_margin``), which took the control
clusters from 14 to 16 and the farthest register to 82.5 um on the final
layout. That layout (commit cd96f50) is release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R26, no spares
     - First form
     - With a second global placement
     - Release 1.3
   * - spare clusters, cells, area (um2)
     -
     - 47, 987, 10,745
     - 47, 987, 10,745
     - 49, 1,029, 11,202
   * - cell area (um2)
     - 864,331
     - 878,825
     - 886,690
     - 883,157
   * - power (mW)
     - 38.31
     - 39.02
     - 39.32
     - 38.81
   * - clock power (mW)
     - 6.27
     - 6.84
     -
     - 6.49
   * - routed wire length (m)
     - 3.27
     - 3.65
     -
     - 3.68
   * - setup, func slow (ns)
     - +0.396
     - +0.718
     -
     - +0.647
   * - hold (ns)
     - +0.061
     - +0.071
     - +0.076
     - +0.077

The spare clusters are placed after global placement on spots that hold no
blockage, macro or other cluster, so they cover placed cells, which detailed
placement then moves aside. Placement wire length rose by 2%, routed wire
length by 12%, and in the first form the clock tree by 42 buffers of size 8 and
16. The third column is a run with a timing-driven global placement round the
fixed clusters before detailed placement, meant to move the covered cells
less. It made area and power worse, so the stage was taken back. Between the
first form and the release, power moved by 0.2 mW and area by 4,300 um2 with
two more clusters, which shows how far these figures move from one placement to
the next. Release 1.3's cell area misses its goal, R26's area plus the spares'
(875,533 um2), by 7,624 um2 (0.9%) and is pending. Its power meets 39.0 mW.

The crossing check failed on an earlier form of the slave's reset register,
which sampled the synchronizer's first stage::

    fail reset/rst_core_n: rst_core_n to u_rst_core_hclk.stage1: stage 1 of 2 (u_rst_core_hclk.stage1) must feed one flip-flop of its own clock and nothing else

The register now takes 1 at each edge and is cleared while the view is low,
and the crossing check passes (11 of 11).

CI's floorplan and scan check then failed on the placed layout: placement
repair had strung 33 buffers and inverters on one branch of the scan enable,
one more than the check's walk allowed, and 20 result-word flops read as not
driven by ``scan_en``. The walk now ends only at a port or a loop.
