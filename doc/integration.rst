Gorgona-IFD integration notes
=============================

These notes give what the chip top needs to place, feed, clock and program the
block. Ports, registers and their behaviour are in the interface specification
(Gorgona-IFD interface), and the function in the specification (Gorgona-IFD
specification).

Block outline and pins
----------------------

The block is a rectangle of width to height 1.3: a die of 2000.64 x 1547.28 um
around a core of 1980.48 x 1527.12 um, fixed in the flow's settings since RTL
freeze. The sample bus pins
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

``make handoff`` writes the views of the final layout into ``build/handoff`` and
checks them, and ``make handoff-faults`` shows each check failing on a spoilt
copy of one view. The timing views are written one corner to a session, because
a session with several corners loaded gives every view the slow corner's
clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
     - Checked against
   * - layout
     - ``gorgona_ifd.gds``
     - the routed DEF merged with the kit's cell and SRAM layouts
     - one top cell, lying inside the die
   * - abstract
     - ``gorgona_ifd.lef``
     - the router's abstract of the final database, with the pins put in the
       order of the interface specification's port table, the outline moved to
       the origin, and obstructions written over the die
     - read in OpenROAD; pins equal to the netlist's ports in name and
       direction, on the edge and layer of their interface and where the
       layout draws them; pin order; supply straps; obstruction cover
   * - timing
     - ``gorgona_ifd_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing model of the final database with extracted parasitics, at
       slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
     - read in OpenSTA; corner conditions; pins and directions; setup and
       hold arcs on every clocked input that the logic reads and a
       clock-to-output arc on every clocked output; the same arcs at each
       corner; clock-to-output falling from slow to fast
   * - parasitics
     - ``gorgona_ifd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extraction in each corner's session
     - design name, every port, every net closed
   * - netlist
     - ``gorgona_ifd.v``
     - the final netlist, fill cells included
     - ports equal to the port table
   * - constraints
     - ``gorgona_ifd_func.sdc``
     - the functional constraints with the common file written in, less its
       ``set_driving_cell`` line
     - line by line against the committed constraints

The pins are grouped by interface as in the port table, buses from the top bit
down, with VDD and VSS last. VDD and VSS are the vertical TopMetal1 straps
alone. Metal1 to Metal5 and TopMetal1 are obstructed over the whole die, except
for a clearance of the layer's widest spacing rule round each pin, so the chip
routes over the block on TopMetal2 only.

The floorplan puts the die corner 1.26 um above the layout's origin. The
abstract has its outline at the origin, and its FOREIGN statement carries the
offset of the GDS cell (0, -1.26 um).

The port drive is left out of the views' constraints because the timing model
would add it to every arc. The views keep the block's own derates (0.95 early,
1.05 late), so the chip must not derate the block's arcs again. Setup, hold and
clock-to-output are measured from the clock ports, with the block's clock tree
included. ``rst_core_n`` and ``rst_sample_n`` carry setup arcs only, from their
one-period bound, and ``scan_in``, ``scan_out``, ``scan_en`` and ``scan_mode``
carry none, since the views are of the functional mode. Inputs that the logic
does not read (``HTRANS[0]`` and ``HWDATA[31:13]``) have no arcs.

The kit's extraction rules hold a single model, so the three SPEF files carry
the same parasitics, apart from rounding in the last digit.
