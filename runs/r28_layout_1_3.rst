R28: release 1.3's layout runs
==============================

Four layout runs of release 1.3 decided something, each ``make final`` at 8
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

Release 1.3's layout (commit 8087131, the RTL of the release). The final
report gave slow setup +0.410 ns and fast hold +0.077 ns, and the sign-off
checks on it (``--only`` of every layout check) passed, with these figures
against the reference R26:

.. list-table::
   :header-rows: 1

   * - Figure
     - R26, no spares
     - Release 1.3
     - With a second global placement
   * - spare clusters, cells, area (um2)
     -
     - 47, 987, 10,745
     - 47, 987, 10,745
   * - cell area (um2)
     - 864,331
     - 878,825
     - 886,690
   * - power (mW)
     - 38.31
     - 39.02
     - 39.32
   * - clock power (mW)
     - 6.27
     - 6.84
     -
   * - routed wire length (m)
     - 3.27
     - 3.65
     -
   * - setup, func slow (ns)
     - +0.396
     - +0.718
     -
   * - hold (ns)
     - +0.061
     - +0.071
     - +0.076

The spare clusters are placed after global placement on spots that hold no
blockage, macro or other cluster, so they cover placed cells, which detailed
placement then moves aside. Placement wire length rose by 2%, routed wire
length by 12%, and the clock tree by 42 buffers of size 8 and 16, which took
clock power up by 0.57 mW. Cell area beside the spares rose by 3,749 um2. The
last column is a run with a timing-driven global placement round the fixed
clusters before detailed placement, meant to move the covered cells less. It
made area and power worse, so the stage was taken back. Power and area miss
their goals by 0.02 mW and 3,749 um2 and are pending.

The crossing check failed on an earlier form of the slave's reset register,
which sampled the synchronizer's first stage::

    fail reset/rst_core_n: rst_core_n to u_rst_core_hclk.stage1: stage 1 of 2 (u_rst_core_hclk.stage1) must feed one flip-flop of its own clock and nothing else

The register now takes 1 at each edge and is cleared while the view is low,
and the crossing check passes (11 of 11).
