Gorgona-IFD integration notes
=============================

These notes give what the chip top needs to place, feed, clock and program the
block. Ports, registers and their behaviour are in the interface specification
(Gorgona-IFD interface), and the function in the specification (Gorgona-IFD
specification).

Block outline and pins
----------------------

The block is a rectangle of width to height 1.3 (die 2000.64 x 1547.28 um in the
placed design of run R3; the figure is fixed at RTL freeze). The sample bus pins
lie on the west edge, facing the channelizer. The AHB-Lite slave, interrupt,
report stream, core clock and reset and the scan pins lie on the south edge.
Signal pins are on Metal2 (south edge) and Metal3 (west edge).

Supply
------

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps of
2.2 um at a 75.6 um pitch. It draws no wire on TopMetal2, which belongs to the
chip grid. The chip must feed the block where its horizontal TopMetal2 straps
cross the block's TopMetal1 straps, with a strap of each rail at least every
120 um (VDD and VSS straps alternating 60 um apart). The sign-off IR-drop run
feeds the block at exactly those crossings. The specification's static IR-drop
limit of 3% per rail applies to the block alone; the chip grid's own drop comes
on top of it and must be budgeted at the chip level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 115 MHz
     - asynchronous to the others
   * - ``clk_sample``
     - 80 MHz, from the channelizer
     - asynchronous to the others
   * - ``HCLK``
     - 50 MHz, the fabric clock
     - asynchronous to the others

Every crossing inside the block goes through a two-stage synchronizer or a
handshake, so the chip needs no relation between the clocks. ``rst_core_n`` and
``rst_sample_n`` may be asserted and released at any time. ``HRESETn`` must be
released on an HCLK edge, as AHB-Lite requires, because it is timed as an HCLK
input. The minimum reset lengths are given in the specification's Resets
section. In scan mode the reset ports reach the registers directly.

Port timing
-----------

The port budgets of the interface specification are counted from the mean
clock arrival at the port registers inside the block. Inputs are modelled as
driven by ``sg13g2_buf_4`` and outputs as loaded by 10 fF. Every output is
driven from a register.

Programming
-----------

A run is started by writing GAIN and RUNCFG, then START. The results are
complete when STATUS.DONE is set, which raises ``irq`` when CTRL.IRQ_EN is 1.
With CTRL.RPT_EN at 1 when START is written, the 45 result words are also sent
on the report stream, and a new START is refused with an ERROR response until
the last word has been accepted. A receiver that never accepts the stream must
therefore run with RPT_EN at 0.

Memories
--------

The block holds eight SRAM macros of the kit: two ``RM_IHPSG13_2P_512x32``,
four ``RM_IHPSG13_1P_512x32`` and two ``RM_IHPSG13_1P_256x64``. The withdrawn
``RM_IHPSG13_1P_512x64`` shape is removed from the flow's run-time copy of the
kit's views, and a check fails on any netlist or layout that names it. The
macros' BIST ports are tied off and their delay pins tied to 1.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 5 on
``clk_core``, chain 6 on ``clk_sample`` and chain 7 on ``HCLK``. Each
``scan_out`` is gated by ``scan_mode``, so it is low in functional mode. The
chain lengths of the current layout are printed by ``make scan-sim``.

Hand-off views
--------------

The Makefile builds the routed GDS, the final netlist, the SPEF and SDC of the
final layout, a LEF abstract and timing views for the chip top. The state of
each view is given in the README.
